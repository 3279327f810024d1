# Tool commands for the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
SIGNOFF_DIR ?= /opt/signoff

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null | head -1; $(LAYPNR) --version 2>/dev/null | head -1; $(EQCHECK) --version 2>/dev/null | head -1)

# Layout scripts call stage_hook NAME, which sources tools/hooks/NAME.tcl.
STAGE_HOOKS := tools/hooks

# The sources that a level was synthesized from, copied beside its netlist,
# so that the equivalence check reads the same RTL while rtl/ moves on
sources_of = $(addprefix $(BUILD)/$(1)/rtl/,$(notdir $(RTL_$(1))))

# $(call synthesize,LEVEL)
define synthesize
	@rm -rf $(BUILD)/$(1)/rtl && mkdir -p $(BUILD)/$(1)/rtl
	@cp $(RTL_$(1)) $(BUILD)/$(1)/rtl/
	@echo "synthesis $(1): gatesyn, log $(BUILD)/$(1)/synth.log"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_SOURCES="$(call sources_of,$(1))" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$($(1)_MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	SYNTH_SDC=$(SDC_$(1)) SYNTH_SDC_HELPERS=$(SIGNOFF_DIR) SYNTH_THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }
endef

# $(call synthesize_units,LEVEL,OUT): the level again with every module built
# within its own borders and the module paths kept in the cell names, for the
# specification's per-unit cell tables. It writes nothing that the flow reads.
define synthesize_units
	@mkdir -p $(2)
	@echo "synthesis $(1), modules apart: gatesyn, log $(2)/synth.log"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SOURCES="$(RTL_$(1))" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$($(1)_MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	SYNTH_SDC=$(SDC_$(1)) SYNTH_SDC_HELPERS=$(SIGNOFF_DIR) SYNTH_THREADS=$(THREADS) \
	$(GATESYN) tools/synth_units.tcl > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
endef

# $(call layout,LEVEL,STAGE[,CORNER]): a corner, where given, names the
# session's only corner and its log
define layout
	@echo "layout $(1) $(2)$(3:%= %): laypnr, log $(BUILD)/$(1)/$(2)$(3:%=_%).log"
	@LEVEL=$(1) RESULTS=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC=$(SDC_$(1)) VIEWS_SDC=$(VIEWS_SDC_$(1)) \
	MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" STAGE_HOOKS=$(STAGE_HOOKS) CORNER=$(3) \
	$(LAYPNR) -exit flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2)$(3:%=_%).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)$(3:%=_%).log; exit 1; }
endef

# $(call flat_timing,LEVEL,MODE,CORNER): one session of the flat timing
# check. A session that fails leaves no dump, and the evaluation fails that.
define flat_timing
	@echo "flat timing $(1) $(2) $(3): laypnr, log $(FLAT_DIR)/$(1)_$(2)_$(3).log"
	@rm -f $(FLAT_DIR)/$(1)_$(2)_$(3).txt
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) LIBS="$(FLAT_LIBS_$(3))" NETLISTS="$(FLAT_NETLISTS_$(1))" \
	SPEF=$(BUILD)/$(1)/final.spef BLOCK_SPEFS="$(FLAT_BLOCK_SPEFS_$(1))" SDC=constraints/$(1)_$(2).sdc \
	DUMP=$(FLAT_DIR)/$(1)_$(2)_$(3).txt \
	$(LAYPNR) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2)_$(3).log 2>&1 \
	  || tail -20 $(FLAT_DIR)/$(1)_$(2)_$(3).log
endef

# $(call check_run,LEVEL): fails on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply
check_run_command = python3 tools/check_run.py --level $(1) --results $(BUILD)/$(1) \
  --logs synth.log floorplan.log place.log
define check_run
	@$(call check_run_command,$(1))
endef

# $(call equivalence,LEVEL,NETLIST): the netlist against the RTL, with scan
# held off and the scan outputs taken off both sides. eqcheck refuses paths
# through links and inputs in its own folder, so it runs in the real folder
# with its inputs one level below.
define equivalence
	@rm -rf $(BUILD)/$(1)/eqcheck && mkdir -p $(BUILD)/$(1)/eqcheck/in
	@echo "equivalence $(1): eqcheck of $(2) against the RTL, log $(BUILD)/$(1)/eqcheck/eqcheck.log"
	@$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $($(1)_MACRO_LIBS)) \
	  $(addprefix --blackbox ,$($(1)_BLACKBOXES)) --remove-port scan_out \
	  -o $(BUILD)/$(1)/eqcheck/in/reference.v --findings $(BUILD)/$(1)/eqcheck/in/findings.txt \
	  $(call sources_of,$(1)) \
	  > $(BUILD)/$(1)/eqcheck/reference.log 2>&1 || { tail -20 $(BUILD)/$(1)/eqcheck/reference.log; exit 1; }
	@python3 tools/eqcheck_prepare.py --netlist $(2) --remove-port scan_out \
	  --out $(BUILD)/$(1)/eqcheck/in/netlist.v
	@cp -r $(BUILD)/$(1)/synth_stages $(BUILD)/$(1)/eqcheck/in/stages
	@sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(abspath $(SLOW_LIBS) $($(1)_MACRO_LIBS))))|' tools/$(1).eqcheck.yaml \
	  > $(BUILD)/$(1)/eqcheck/job.yaml
	@cd $$(realpath $(BUILD)/$(1)/eqcheck) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -30 eqcheck.log; exit 1; }
	@tail -3 $(BUILD)/$(1)/eqcheck/eqcheck.log
endef
comma := ,
space := $(empty) $(empty)

# The engine's placed netlist against the RTL it was synthesized from
EQUIVALENCE_hte_engine := $(BUILD)/hte_engine/equivalence.pass
$(EQUIVALENCE_hte_engine): $(BUILD)/hte_engine/placed.v tools/hte_engine.eqcheck.yaml tools/eqcheck_prepare.py
	$(call equivalence,hte_engine,$(BUILD)/hte_engine/placed.v)
	@touch $@

# The top's synthesized netlist against its RTL. The placed one would differ
# at the engines' scan inputs, which the RTL ties to 0 and layout joins to
# the top's chains.
EQUIVALENCE_hte_top := $(BUILD)/hte_top/equivalence.pass
$(EQUIVALENCE_hte_top): $(BUILD)/hte_top/synth.v tools/hte_top.eqcheck.yaml tools/eqcheck_prepare.py
	$(call equivalence,hte_top,$(BUILD)/hte_top/synth.v)
	@touch $@
