export PLATFORM = asap7
export DESIGN_NAME = lahore_iommu
export DESIGN_NICKNAME = lahore_iommu

# sources and constraints
export VERILOG_FILES = rtl/iommu_pkg.sv $(filter-out rtl/iommu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE = constraints/lahore_iommu.func.sdc
export SYNTH_HDL_FRONTEND = slang

# libraries
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# memories
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 8
export SKIP_REPORT_METRICS = 1
