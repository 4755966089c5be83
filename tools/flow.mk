# ============================================================================
# flow.mk : synthesis, layout and equivalence tool commands
# ============================================================================
# Included by the top-level Makefile, which sets PROJECT, DESIGN, RTL_FILES,
# FLOW_BUILD and THREADS.

GATESYN      = gatesyn
LAYPNR       = /usr/local/bin/laypnr
EQCHECK      = eqcheck

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SLOW_LIBS    = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                 $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
               $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
               $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
LAYOUT_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
               $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_DIR     = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
SYNTH_STAGES  = $(SYNTH_DIR)/stages

$(SYNTH_NETLIST): tools/synth.tcl design.json $(RTL_FILES) constraints/flow.sdc constraints/func.sdc flow/unit_cells.py
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_STAGES)
	DESIGN_NAME=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) \
	  $(GATESYN) tools/synth.tcl $(SYNTH_DIR) constraints/flow.sdc $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-9]|PROOF-001" $(SYNTH_DIR)/synth.log
	python3 flow/unit_cells.py $@ $(DESIGN) $(SLOW_LIBS) > $(SYNTH_DIR)/unit_cells.tsv
	cat $(SYNTH_DIR)/unit_cells.tsv

# ============================================================================
# Layout
# ============================================================================
# Synthesis happens above, so make is told never to remake the flow's own
# netlist and constraints (-o)
# A speed grade names its own settings, constraints folder and flow
# variant; the base takes the defaults below
ORFS_WORK    = $(FLOW_BUILD)
FLOW_VARIANT = base
FLOW_CONFIG  = $(PROJECT)/flow/config.mk
SDC_DIR      = constraints
RESULTS      = $(ORFS_WORK)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
LOGS         = $(ORFS_WORK)/logs/asap7/$(DESIGN)/$(FLOW_VARIANT)
REPORTS      = $(ORFS_WORK)/reports/asap7/$(DESIGN)/$(FLOW_VARIANT)

FLOW_MAKE    = make --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(FLOW_CONFIG) \
               WORK_HOME=$(ORFS_WORK) \
               OPENROAD_EXE=$(LAYPNR) \
               SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
               $(if $(filter-out base,$(FLOW_VARIANT)),FLOW_VARIANT=$(FLOW_VARIANT)) \
               -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Options of the clock tree step that are the tool's own: the bound on
# skew, without which the builder spends skew on timing, and buffers alone.
# The hook keeps the trunk legs on their layers.
export CTS_TOOL_ARGS    = -max_skew 30 -no_inverters
export TRUNK_LAYERS_TCL = $(PROJECT)/tools/trunk_layers.tcl

# The flow reads the netlist and a one-line SDC that sources the committed
# constraints, so that they can find their neighbours
flow-inputs: $(SYNTH_NETLIST)
	@mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(PROJECT)/$(SDC_DIR)/flow.sdc" > $(RESULTS)/1_2_yosys.sdc

flow-to-%: flow-inputs
	FLOW_MAKE='$(FLOW_MAKE)' RESULTS_DIR=$(RESULTS) STAGE_CONFIG=$(FLOW_CONFIG) STAGE_SDC_DIR=$(SDC_DIR) flow/stages.sh $*

# laypnr runs a script with the design's databases; OpenROAD reads its
# layouts only as DEF
LAYPNR_RUN   = $(LAYPNR) -exit -no_init

.PRECIOUS: $(RESULTS)/%.def $(RESULTS)/%.v

$(RESULTS)/%.def: $(RESULTS)/%.odb
	echo 'read_db $<; write_def $@' > $@.tcl
	$(LAYPNR_RUN) $@.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(RESULTS)/%.v: $(RESULTS)/%.odb
	echo 'read_db $<; write_verilog -remove_cells {TAPCELL*} $@' > $@.tcl
	$(LAYPNR_RUN) $@.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# ============================================================================
# Checks in the layout tool
# ============================================================================
# Timing at placement: slow corner, functional mode
place-timing: $(RESULTS)/3_place.odb
	PLACED_ODB=$< SLOW_LIBS='$(SLOW_LIBS)' SDC=$(PROJECT)/$(SDC_DIR)/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT=$(REPORTS)/3_place_timing.rpt \
	  $(LAYPNR_RUN) flow/place_timing.tcl > $(LOGS)/3_place_timing.log 2>&1 \
	  || { tail -20 $(LOGS)/3_place_timing.log; exit 1; }
	cat $(REPORTS)/3_place_timing.rpt

# Clock insertion, skew and port arrivals of the final layout at each
# corner, on its extracted parasitics, held to CLOCK_LIMITS
CORNER_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))) \
              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
              $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# $(1) corner, $(2) database, $(3) parasitics or nothing, $(4) report stem
define CLOCK_REPORT
	status=0; CHECK_ODB=$(2) SPEF='$(3)' LIBS='$(call CORNER_LIBS,$(1))' CORNER=$(1) \
	  SPARE_PREFIX='$(SPARE_PREFIX)' SPARE_CLOCK_FLOPS='$(SPARE_CLOCK_FLOPS)' \
	  CLOCK_LIMITS='$(CLOCK_LIMITS)' SDC=$(PROJECT)/$(SDC_DIR)/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT=$(4)_$(1).rpt $(LAYPNR_RUN) flow/clock_report.tcl > $(4)_$(1).log 2>&1 || status=$$?; \
	  cat $(4)_$(1).rpt || { tail -20 $(4)_$(1).log; exit 1; }; \
	  [ $$status -eq 0 ]

endef

# The flow's own extraction by default; CLOCK_SPEF_DIR=.../parasitics takes
# sign-off's, whose figures are the ones of record
CLOCK_SPEF_DIR =
clock_spef     = $(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$(1).spef,$(RESULTS)/6_final.spef)

clock-report: $(RESULTS)/6_final.odb
	$(foreach corner,SS TT FF,$(call CLOCK_REPORT,$(corner),$<,$(call clock_spef,$(corner)),$(REPORTS)/6_clocks))

# The same report on a copy with a register file clocked from the port and
# an inverter on a lane pin: both faults must fail
clock-report-bad: $(RESULTS)/6_final.odb
	@mkdir -p $(BROKEN_DIR)
	BREAK_ODB=$< BROKEN_ODB=$(BROKEN_DIR)/clocks.odb SPARE_PREFIX='$(SPARE_PREFIX)' \
	  $(LAYPNR_RUN) flow/break_clocks.tcl > $(BROKEN_DIR)/break_clocks.log 2>&1 || { tail -20 $(BROKEN_DIR)/break_clocks.log; exit 1; }
	if $(MAKE) --no-print-directory clock-report-broken > $(BROKEN_DIR)/clocks.out 2>&1; then \
	  echo "clock-report-bad: the report passed a broken layout"; exit 1; fi
	grep -q "FAIL core_clk skew over registers and SRAM pins" $(BROKEN_DIR)/clocks.out || { echo "clock-report-bad: no skew failure"; exit 1; }
	grep -q "FAIL lane a: orxa_i.0. reaches no register through buffers alone" $(BROKEN_DIR)/clocks.out || { echo "clock-report-bad: no lane pin failure"; exit 1; }
	$(if $(SPARE_CLOCK_FLOPS),grep -q "FAIL spare flops on ring_clk: " $(BROKEN_DIR)/clocks.out || { echo "clock-report-bad: no spare flop failure"; exit 1; })
	@echo "clock-report-bad: the report failed as expected"

clock-report-broken:
	$(call CLOCK_REPORT,SS,$(BROKEN_DIR)/clocks.odb,,$(BROKEN_DIR)/clocks)

# Constraints and supplies of a placed database: unconstrained endpoints,
# names that match nothing and unconnected supply pins all fail
FLOW_CHECK_SDC = $(PROJECT)/$(SDC_DIR)/flow.sdc
FLOW_CHECK_LOG = $(LOGS)/$*_flow_checks.log

flow-checks-%: $(RESULTS)/%.odb
	status=0; CHECK_ODB=$< SLOW_LIBS='$(SLOW_LIBS)' SDC=$(FLOW_CHECK_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR_RUN) flow/flow_checks.tcl > $(FLOW_CHECK_LOG) 2>&1 || status=$$?; \
	  grep -E "^(Check|FAIL)|WARNING STA|rror" $(FLOW_CHECK_LOG) || true; \
	  if grep -qE "WARNING STA-[0-9]+ .*(not found|does nothing)" $(FLOW_CHECK_LOG); then \
	    echo "FAIL constraints: a name or exception matches nothing"; exit 1; fi; \
	  exit $$status

# The same checks on a copy with an SRAM on top of another, a cell cut
# from VDD, scan_en without a delay and an exception on a missing port:
# each must fail
BROKEN_DIR = $(FLOW_BUILD)/check_bad

flow-checks-bad: $(RESULTS)/3_place.odb
	@mkdir -p $(BROKEN_DIR)
	BREAK_ODB=$< BROKEN_ODB=$(BROKEN_DIR)/broken.odb BROKEN_SDC=$(BROKEN_DIR)/broken.sdc PROJECT=$(PROJECT) \
	  $(LAYPNR_RUN) flow/break_odb.tcl > $(BROKEN_DIR)/break.log 2>&1 || { tail -20 $(BROKEN_DIR)/break.log; exit 1; }
	if $(MAKE) --no-print-directory flow-checks-broken RESULTS=$(BROKEN_DIR) LOGS=$(BROKEN_DIR) \
	     FLOW_CHECK_SDC=$(BROKEN_DIR)/broken.sdc > $(BROKEN_DIR)/checks.log 2>&1; then \
	  echo "flow-checks-bad: the checks passed a broken database"; exit 1; fi
	for fault in unconstrained_endpoints macros supply_pins constraints; do \
	  grep -q "FAIL $$fault" $(BROKEN_DIR)/checks.log || { echo "flow-checks-bad: no $$fault failure"; exit 1; }; \
	done
	@echo "flow-checks-bad: the checks failed as expected"

# The equivalence check on a copy of the placed netlist whose first output
# buffer is an inverter: it must fail
equiv-bad: $(RESULTS)/3_place.v $(SYNTH_NETLIST)
	@mkdir -p $(BROKEN_DIR)
	sed -E '0,/^( *)BUF[A-Za-z0-9_]* (output[0-9]+ )/s//\1INVx2_ASAP7_75t_R \2/' $< > $(BROKEN_DIR)/broken.v
	cmp -s $< $(BROKEN_DIR)/broken.v && { echo "equiv-bad: no gate to change"; exit 1; } || true
	if $(MAKE) --no-print-directory equiv-broken RESULTS=$(BROKEN_DIR) > $(BROKEN_DIR)/eqcheck.log 2>&1; then \
	  echo "equiv-bad: the check passed a broken netlist"; exit 1; fi
	grep -q "FAIL eqcheck: exit 1" $(BROKEN_DIR)/eqcheck.log || { tail -5 $(BROKEN_DIR)/eqcheck.log; echo "equiv-bad: no difference found"; exit 1; }
	@echo "equiv-bad: the check failed as expected"

# Floorplan and scan targets, on a DEF. A settings file that includes
# another besides config.mk names it in CHECK_CONFIG_BASES.
CHECK_CONFIG_BASES =
CHECK_FLOORPLAN = UTILIZATION_MAX='$(UTILIZATION_MAX)' CHECK_CONFIG='$(PROJECT)/flow/config.mk $(CHECK_CONFIG_BASES) $(filter-out $(PROJECT)/flow/config.mk,$(FLOW_CONFIG))' LEFS='$(LAYOUT_LEFS)' $(LAYPNR_RUN) scripts/check_floorplan.tcl

# ============================================================================
# Equivalence
# ============================================================================
# The layout's netlist against the RTL with scan_en held low. scan_out is
# taken off both sides, since the RTL ties it low and the layout drives it
# from the chains. eqcheck refuses links and inputs in its own folder, so it
# runs in the real build folder with the inputs one level below.
EQ_DIR = $(FLOW_BUILD)/eqcheck

equiv-%: $(RESULTS)/%.v $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)/$* && mkdir -p $(EQ_DIR)/$*/in
	$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  --blackbox fakeram_256x128 --blackbox fakeregfile_128x64 \
	  --remove-port scan_out --findings $(EQ_DIR)/$*/ref.findings -o $(EQ_DIR)/$*/in/ref.v $(RTL_FILES) \
	  > $(EQ_DIR)/$*/ref.log 2>&1 || { tail -20 $(EQ_DIR)/$*/ref.log; exit 1; }
	python3 tools/eqcheck/drop_port.py $(DESIGN) scan_out < $< > $(EQ_DIR)/$*/in/net.v
	sed -e 's|@REF@|in/ref.v|g; s|@NET@|in/net.v|g; s|@TOP@|$(DESIGN)|g' \
	    -e 's|@STAGES@|$(SYNTH_STAGES)|; s|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,]|]|" \
	    tools/eqcheck/job.yaml > $(EQ_DIR)/$*/job.yaml
	status=0; cd $(EQ_DIR)/$* && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	  grep -E "Verdict|diagnosis" $(EQ_DIR)/$*/eqcheck.log | cut -c1-400; \
	  if [ $$status -ne 0 ]; then echo "FAIL eqcheck: exit $$status"; exit 1; fi

.PHONY: flow-inputs place-timing clock-report clock-report-bad clock-report-broken flow-checks-bad equiv-bad
