# Equivalence of the routed top, chained and by units

# Inputs of the top's proofs. Give the paths of another run to prove that one.
EQ_TOP_SYNTH ?= $(TOP)/synth/dipper_siel.v
EQ_CHANNEL_SLOW ?= $(VIEWS)/dipper_channel_slow.lib
EQ_DIR := $(BUILD)/equivalence
EQ_TOP_SOURCES = -y models $(TOP_RTL)
EQ_TOP_ARGS = $(addprefix --blackbox ,$(call design_macros,dipper_siel)) \
              $(addprefix --clock ,$(call design_clocks,dipper_siel)) \
              --scan-enable scan_en --scan-out scan_out --threads $(EQ_THREADS)

.PHONY: equivalence-top-chain equivalence-top-units test-equivalence-top

# the RTL against the synthesized top, then that netlist against the routed top register by register
equivalence-top-chain: $(EQ_TOP_SYNTH) $(EQ_TOP_ODB)
	@test -n "$(TOP_RTL)" || { echo "no RTL files for dipper_siel"; exit 1; }
	mkdir -p $(EQ_DIR)
	tools/equivalence.sh --top dipper_siel --netlist $(EQ_TOP_SYNTH) --work $(EQ_DIR)/chain_synth \
	    $(EQ_TOP_ARGS) --golden-x $(EQ_GOLDEN_X_dipper_siel) -- $(EQ_TOP_SOURCES) 2>&1 | tee $(EQ_DIR)/chain_synth.log
	tools/equivalence.sh --top dipper_siel --golden-netlist $(EQ_TOP_SYNTH) --odb $(EQ_TOP_ODB) --work $(EQ_DIR)/chain_layout \
	    $(EQ_TOP_ARGS) -- $(EQ_TOP_SOURCES) 2>&1 | tee $(EQ_DIR)/chain_layout.log

# Units that a synthesis of its own keeps apart. Each is proved alone with the units below
# it as black boxes, then the top's own logic with all of them as black boxes, and last the
# flattened netlist against the routed top register by register.
EQ_UNITS := dipper_merge dipper_deskew dipper_result_queue dipper_reg_port
EQ_UNITS_DIR := $(EQ_DIR)/units
EQ_UNITS_NETLIST := $(EQ_UNITS_DIR)/synth/dipper_siel.v

$(EQ_UNITS_NETLIST): $(TOP_RTL) constraints/dipper_siel.sdc tools/equivalence_synth.tcl $(MACRO_LIST) $(EQ_CHANNEL_SLOW)
	@test -n "$(TOP_RTL)" || { echo "no RTL files for dipper_siel"; exit 1; }
	mkdir -p $(@D)
	SIGNOFF_MODE=layout gatesyn tools/equivalence_synth.tcl dipper_siel $(@D) constraints/dipper_siel.sdc \
	    $(MACRO_LIST) $(SYNTH_THREADS) "dipper_channel=$(EQ_CHANNEL_SLOW)" $(TOP_RTL) --keep $(EQ_UNITS) 2>&1 | tee $(@D)/synth.log

# $(call prove_unit,MODULE,CLOCKS,OPTIONS)
prove_unit = tools/equivalence.sh --top $(1) --netlist $(EQ_UNITS_NETLIST) --work $(EQ_UNITS_DIR)/$(1) \
    $(addprefix --clock ,$(2)) $(3) --threads $(EQ_THREADS) -- $(EQ_TOP_SOURCES) 2>&1 | tee $(EQ_UNITS_DIR)/$(1).log

equivalence-top-units: $(EQ_UNITS_NETLIST) $(EQ_TOP_ODB)
	$(call prove_unit,dipper_deskew,clk,--scan-enable scan_en)
	$(call prove_unit,dipper_merge,clk,--scan-enable scan_en --blackbox dipper_deskew)
	$(call prove_unit,dipper_result_queue,clk,--blackbox fakeregfile_128x64)
	$(call prove_unit,dipper_reg_port,reg_clk,--scan-enable scan_en)
	tools/equivalence.sh --top dipper_siel --netlist $(EQ_UNITS_NETLIST) --work $(EQ_UNITS_DIR)/dipper_siel \
	    $(EQ_TOP_ARGS) $(addprefix --blackbox ,dipper_merge dipper_result_queue dipper_reg_port) \
	    --golden-x $(EQ_GOLDEN_X_dipper_siel) -- $(EQ_TOP_SOURCES) 2>&1 | tee $(EQ_UNITS_DIR)/dipper_siel.log
	tools/equivalence.sh --top dipper_siel --golden-netlist $(EQ_UNITS_DIR)/synth/dipper_siel_flat.v --odb $(EQ_TOP_ODB) \
	    --work $(EQ_UNITS_DIR)/layout $(EQ_TOP_ARGS) -- $(EQ_TOP_SOURCES) 2>&1 | tee $(EQ_UNITS_DIR)/layout.log

# Bad inputs: the RTL with rec0_tready taken from channel 1, against the routed top, and a
# synthesis netlist with one AND turned into an OR, against the routed top. Each must end
# as a difference (exit 1), since no answer (exit 2) shows nothing.
EQ_BAD_DIR := $(EQ_DIR)/bad
test-equivalence-top: $(EQ_TOP_SYNTH) $(EQ_TOP_ODB)
	@test -n "$(TOP_RTL)" || { echo "no RTL files for dipper_siel"; exit 1; }
	mkdir -p $(EQ_BAD_DIR)
	patch -s -o - rtl/dipper_siel.sv tests/cases/equivalence_ready_swap.patch > $(EQ_BAD_DIR)/dipper_siel.sv
	status=0; tools/equivalence.sh --top dipper_siel --odb $(EQ_TOP_ODB) --work $(EQ_BAD_DIR)/rtl $(EQ_TOP_ARGS) \
	    --golden-x $(EQ_GOLDEN_X_dipper_siel) -- -y models $(patsubst rtl/dipper_siel.sv,$(EQ_BAD_DIR)/dipper_siel.sv,$(TOP_RTL)) \
	    > $(EQ_BAD_DIR)/rtl.log 2>&1 || status=$$?; tail -n 1 $(EQ_BAD_DIR)/rtl.log; test $$status -eq 1
	sed -f tests/cases/equivalence_and_to_or.sed $(EQ_TOP_SYNTH) > $(EQ_BAD_DIR)/dipper_siel.v
	! cmp -s $(EQ_TOP_SYNTH) $(EQ_BAD_DIR)/dipper_siel.v
	status=0; tools/equivalence.sh --top dipper_siel --golden-netlist $(EQ_BAD_DIR)/dipper_siel.v --odb $(EQ_TOP_ODB) \
	    --work $(EQ_BAD_DIR)/layout $(EQ_TOP_ARGS) -- $(EQ_TOP_SOURCES) \
	    > $(EQ_BAD_DIR)/layout.log 2>&1 || status=$$?; tail -n 1 $(EQ_BAD_DIR)/layout.log; test $$status -eq 1
	@echo "equivalence refused the swapped ready and the AND turned OR as it should"
