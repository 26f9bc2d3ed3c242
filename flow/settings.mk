# ============================================================================
# settings.mk
# Flow settings by stage and checkpoint paths
# ============================================================================

# ---------------------------------------------------------------- machine
THREADS ?= 8

# ---------------------------------------------------------------- design
DESIGN       := iqe
TOP          := iqe_top
DESIGN_JSON  := design.json
SDC_FUNC     := constraints/iqe_func.sdc
SDC_SHIFT    := constraints/iqe_shift.sdc
MARGINS      := flow/margins.tcl

# ---------------------------------------------------------------- checkpoints
BUILD        := build
TECH_DIR     := $(BUILD)/tech
TECH_TCL     := $(TECH_DIR)/tech.tcl
STAMP_DIR    := $(BUILD)/stamps
SYNTH_DIR    := $(BUILD)/$(DESIGN)/1_synth
SYNTH_NET    := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC    := $(SYNTH_DIR)/$(DESIGN).sdc
FLOOR_DIR    := $(BUILD)/$(DESIGN)/2_floorplan
FLOOR_ODB    := $(FLOOR_DIR)/$(DESIGN).odb
FLOOR_DEF    := $(FLOOR_DIR)/$(DESIGN).def
GRID_DIR     := $(BUILD)/$(DESIGN)/2_grid
GRID_ODB     := $(GRID_DIR)/$(DESIGN).odb
GRID_DEF     := $(GRID_DIR)/$(DESIGN).def
PLACE_DIR    := $(BUILD)/$(DESIGN)/3_place
PLACE_ODB    := $(PLACE_DIR)/$(DESIGN).odb
PLACE_DEF    := $(PLACE_DIR)/$(DESIGN).def
CHECK_DIR    := $(BUILD)/$(DESIGN)/checks

# ---------------------------------------------------------------- floorplan
# The outline was fixed at RTL freeze from the synthesized area (derivation
# in the plan). Empty values derive it again from the netlist.
CORE_ROWS    ?= 456
CORE_SITES   ?= 3420

# ---------------------------------------------------------------- placement
PLACE_DENSITY ?= 0.62
