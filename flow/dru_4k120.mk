# DRU 4K120 speed grade: settings that differ from the three-lane build

# design, with four lanes and the capture mode signed off
DESIGN_FILE := designs/dru_4k120.json
LANES := 4
MODES := func bist shift capture
SIGNOFF_CONFIG := signoff/dru_4k120.toml
SIGNOFF_LIMITS := signoff/dru_4k120.limits.toml
BUILD := build/dru_4k120
OTHER_CONFIG := dru
OTHER_BUILD := build

# floorplan, the outline that the specification derives for four lanes
CORE_SITES := 3379
CORE_ROWS := 1426
DIE_AREA_MAX := 74000

# power of the release run at the typical corner, and its leakage
RELEASE_POWER_MW := 196.9
RELEASE_LEAKAGE_MW := 3.1
