# Tools of the flow

# synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = THREADS=$(THREADS) $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_REFERENCE = $(SYNTH_TOOL) ref --threads $(THREADS)

# place and route
PNR_TOOL := /usr/local/bin/laypnr
PNR_RUN = $(PNR_TOOL) -no_init -threads $(THREADS) -exit

# simulation
SIM_TOOL := poppy

# equivalence
EQUIV_TOOL := eqcheck
EQUIV_RUN = $(EQUIV_TOOL) --config

# The equivalence job compares the placed netlist with the RTL at the macros' pins. Shift is held
# off and the scan outputs are removed from both sides, because only the layout drives them.
# Arguments: top, libraries, clocks, held inputs, job name, further keys.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(2)))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(3)]
constants: {$(4)}
hints: ['in/stages']
budget_wall_s: 1800
threads: $(THREADS)
report_json: '$(5).json'
log_file: '$(5).log'
$(6)
endef

# Two jobs: one with test mode held off and the pulse rule on, and one that frees test mode. Its
# reset bypass is a multiplexer that can pulse only while test mode changes, which happens with the
# clock stopped, so the second job drops the pulse rule.
EQUIV_JOBS := functional test_mode
EQUIV_CONSTANTS_functional := scan_en: 0, test_mode: 0
EQUIV_KEYS_functional :=
EQUIV_CONSTANTS_test_mode := scan_en: 0
EQUIV_KEYS_test_mode := control_rule: off

# Bound the tree's skew: without a limit the tree builder spends skew on the data paths.
CTS_TOOL_ARGS := -max_skew 0.15

# Lines of the tree builder's and hold repair's logs that the power breakdown reads: a warning, a note
# that the tree kept to the narrow buffers' families (CTS-0934) or that those families lengthened it
# (CTS-0946), and a repair's count of inserted hold buffers.
TREE_LOG_WARNING := \[WARNING CTS-[0-9]+\]
TREE_LOG_NARROW := CTS-09(34|46)
HOLD_LOG_INSERTED := Inserted ([0-9]+) hold buffers
