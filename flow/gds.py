#!/usr/bin/env python3
# Binnacle-CHE GDS merge

import glob
import os
import sys

import klayout.db as db

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
results = os.environ.get("CHE_RESULTS", "build/che/pnr")
def_file = sys.argv[1] if len(sys.argv) > 1 else os.path.join(results, "8_final.def")
gds_file = sys.argv[2] if len(sys.argv) > 2 else os.path.join(results, "che.gds")

# Read the DEF with the platform's layer map, which puts pins on datatype 251 and labels on datatype 2
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", name + ".lef")
              for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_128x64", "fakeram_32x46")]
config.lef_files = [os.path.abspath(path) for path in lef_files]
layout = db.Layout()
print(f"reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()

# Replace each standard cell's abstract with its drawn layout, keeping the cells as instances
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
replaced = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or source.name in replaced:
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)
    print(f"merged {path}")

# Report the masters that keep their LEF abstract, the SRAM macros among them
used = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
abstract = sorted(name for name in used if name not in replaced and not name.startswith("VIA"))
print(f"{len(replaced)} cells drawn from the kit, {len(abstract)} left as LEF abstracts: {' '.join(abstract)}")

top.name = "che"
layout.write(gds_file)
print(f"wrote {gds_file}")
