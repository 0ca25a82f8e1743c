# Redshank-UTC synthesis settings

# Design
export DESIGN_NAME     = redshank_utc
export DESIGN_NICKNAME = redshank_utc
export PLATFORM        = asap7
export VERILOG_FILES   = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Memories from the macro set
export ADDITIONAL_LEFS = $(wildcard $(PROJECT_ROOT)/build/macros/*.lef)
export ADDITIONAL_LIBS = $(wildcard $(PROJECT_ROOT)/build/macros/*.lib)

# Libraries: slow corner, LVT first so flops and clock buffers are LVT
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# Mapping for speed. The stock adder map (FAx1, HAxp5) is slow at this clock.
export ADDER_MAP_FILE :=
export SYNTH_ARGS     = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 964.5

# Keep every module so that cells carry their unit's name
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
