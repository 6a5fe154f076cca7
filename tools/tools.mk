# Tool commands and options: the only place that names them

THREADS ?= 4

# Synthesis
SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# $(call synth_run,log)
synth_run = TMPDIR=/tmp SYNTH_THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1

# Equivalence reference of the RTL: $(call ref_run,top,libs,removed ports,rtl,out)
ref_run = TMPDIR=/tmp $(SYNTH) ref --top $(1) $(addprefix --lib ,$(2)) \
	$(addprefix --remove-port ,$(3)) --threads $(THREADS) \
	--findings $(dir $(5))findings.txt -o $(5) $(4)

# Place and route: $(call pnr_run,script,log)
PNR = laypnr
pnr_run = $(PNR) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1)

# Router options that OpenROAD lacks, sourced by the layout scripts as FLOW_HOOKS
PNR_HOOKS = tools/pnr_hooks.tcl

# Simulator
SIM = poppy

# Simulation: $(call sim_run,top,arguments,log)
sim_run = $(SIM) sim --threads $(THREADS) --top $(1) $(2) > $(3) 2>&1
sim_define  = -D$(1)
sim_include = -I$(1)
sim_top     = --top $(1)
sim_timescale = --timescale $(1)

# Random start: $(call sim_random_start,module,seed) starts every flop in the
# module's instances from values drawn from the seed, in two states, and
# seeds the bench's random numbers with it too
sim_random_start = --seed $(2) --two-state=random:$(2) --two-state-module $(1)

# The kit's cell and SRAM models run with their specify blocks off. Their
# delays are all zero, and the SRAM's hold checks then fire on every access.
SIM_MODEL_OPTIONS = -nospecify

# Equivalence: $(call equiv_run,folder), log in folder/equiv.log
# The checker refuses links in its path, so it runs in the resolved folder.
EQUIV = eqcheck
equiv_run = cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > equiv.log 2>&1

# Equivalence job: $(call equiv_job,top,libs,clocks,constants,folder)
# The kit has no plain flop with a set, so registers that reset to 1 hold
# the complement and have no partner for the glitch rule on clocks and
# resets. That rule is off, so glitches there go unchecked.
define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(2),'$(lib)'))]
mode: replace
control_rule: off
golden_x: free
coarse_cells: true
clock: [$(subst $(space),$(comma) ,$(foreach clock,$(3),'$(clock)'))]
constants: {$(4)}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: report.json
endef
EQUIV_WALL_S ?= 1800

empty :=
space := $(empty) $(empty)
comma := ,
