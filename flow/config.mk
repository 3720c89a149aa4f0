# Flow settings, by stage

# Runs
THREADS ?= 4
export THREADS
# Each level's layout runs at a pinned thread count, since the detailed router's result depends on it: the
# partitions at 4, the slice at 8. THREADS sets the tests, the checks and the sign-off command.
LAYOUT_THREADS_grd_lane := 4
LAYOUT_THREADS_grd_merge := 4
LAYOUT_THREADS_grd_slice := 8
layout_threads = $(or $(LAYOUT_THREADS_$(1)),$(THREADS))

# Yosys's ABC hangs with the default temporary folder on this machine.
export TMPDIR := /tmp

LEVELS := grd_lane grd_merge grd_slice

# Platform
KIT := $(FLOW_HOME)/platforms/asap7
PLATFORM := build/platform
VTS := LVT RVT SLVT
CELL_GROUPS := INVBUF SIMPLE AO OA SEQ

corner_libs = $(foreach vt,$(VTS),$(foreach group,$(CELL_GROUPS),$(PLATFORM)/lib/$(group)_$(vt)_$(1).lib))
export LIBS_SS := $(call corner_libs,SS)
export LIBS_TT := $(call corner_libs,TT)
export LIBS_FF := $(call corner_libs,FF)
export MACRO_LIBS := $(PLATFORM)/lib/fakeram_256x64.lib $(PLATFORM)/lib/fakeram7_256x256.lib

export TECH_LEF := $(PLATFORM)/lef/tech.lef
export CELL_LEFS := $(PLATFORM)/lef/cells_R.lef $(PLATFORM)/lef/cells_L.lef $(PLATFORM)/lef/cells_SL.lef
export MACRO_LEFS := $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_256x256.lef

# Synthesis
export SYNTH_LIBS := $(LIBS_SS)
# Kogge-Stone carry lookahead in place of Yosys's default adders
export SYNTH_ARGS := -extra-map +/choices/kogge-stone.v

# Flops and clock gates come from the first Vt.
export DFF_LIB := $(PLATFORM)/lib/SEQ_LVT_SS.lib
export CLOCK_GATE := ICGx1_ASAP7_75t_L ENA:CLK:GCLK
export CLOCK_GATE_MIN_FLOPS := 8

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# ABC times each path from zero to its target and cannot see clock-to-output, SRAM access or wires. The
# merge's bank read-add-write path starts 240 ps into the 909 ps cycle, so the target is set at 500 ps.
export ABC_DELAY_PS := 500

# ABC finds no BUFx2_ASAP7_75t_L in its merged library and then skips buffering and sizing without an error,
# so the driver is the RVT buffer and the synthesis log is checked for the message.
export ABC_DRIVER := BUFx2_ASAP7_75t_R
export ABC_LOAD_FF := 4
export TIE_HIGH := TIEHIx1_ASAP7_75t_L H
export TIE_LOW := TIELOx1_ASAP7_75t_L L
export PASS_BUFFER := BUFx2_ASAP7_75t_L A Y
export SLVT_LIMIT_PERCENT := 35

# Sources by level
RTL_WRAPPERS := rtl/grd_sram_256x64.v rtl/grd_sram_256x256.v rtl/grd_sync2.v rtl/grd_reset_sync.v
RTL_grd_lane := $(sort $(wildcard rtl/grd_lane*.v)) $(RTL_WRAPPERS)
RTL_grd_merge := $(sort $(wildcard rtl/grd_merge*.v)) $(RTL_WRAPPERS)
RTL_grd_slice := $(filter-out rtl/grd_lane% rtl/grd_merge%,$(sort $(wildcard rtl/*.v)))
BLACKBOX_grd_slice := rtl/grd_lane.v rtl/grd_merge.v
