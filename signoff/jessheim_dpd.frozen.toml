# ==============================================================================
# jessheim_dpd.frozen.toml : frozen check of the release 2.1 ECO
# ==============================================================================
# Written by scripts/eco_frozen.py (make frozen-config) from the ECO's list
# of removed start cells; do not edit.

[frozen]
start  = "build/eco/start/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "The release 2.1 ECO removes the cells that the patch retires or leaves without loads, and the buffers and diodes that its scan and clock edits leave idle. Every other start cell keeps its place."
except = [
    "_043902_",
    "_059297_",
    "_065655_",
    "_065665_",
    "_073590_",
    "_077585_",
    "_077618_",
    "_077619_",
    "_077620_",
    "_082112_",
    "_082113_",
    "_082114_",
    "_082115_",
    "_082116_",
    "_082117_",
    "_082118_",
    "_082119_",
    "_082120_",
    "_082121_",
    "_082122_",
    "_083351_",
    "_083352_",
    "_083360_",
    "_083373_",
    "remap10473",
    "remap11158",
]
