# Hand-off views of both levels for chip integration, each from its level's
# final database, and their read-back checks

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
# The sessions here take their own thread count, so that a smaller one on
# the command line leaves the stage keys of the layout alone.
HANDOFF_THREADS := $(THREADS)
export HANDOFF HANDOFF_THREADS

HANDOFF_ENGINE := $(HANDOFF)/hte_engine
HANDOFF_TOP := $(HANDOFF)/hte_top

handoff_views = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(call handoff_views,hte_engine) $(call handoff_views,hte_top) $(HANDOFF)/integration.rst

# Sessions on the final databases, one a corner
# Each writes the level's parasitics at its corner and the mean clock
# arrivals of both modes; the top's also writes its timing model, and the
# slow one the abstract and the netlist with supplies.
$(HANDOFF_ENGINE)/hte_engine_%.spef $(HANDOFF_WORK)/hte_engine_%_arrivals.txt: $(ENGINE)/final.odb \
  flow/handoff.tcl flow/hte_engine/handoff.tcl $(HANDOFF_MODES:%=constraints/hte_engine_%.sdc)
	@mkdir -p $(HANDOFF_ENGINE) $(HANDOFF_WORK)
	$(call layout,hte_engine,handoff,$*)

$(HANDOFF_TOP)/hte_top_%.spef $(HANDOFF_TOP)/hte_top_%.lib $(HANDOFF_WORK)/hte_top_%_arrivals.txt: $(TOP)/final.odb \
  $(ENGINE_VIEWS) flow/handoff.tcl flow/hte_top/handoff.tcl $(HANDOFF_MODES:%=constraints/hte_top_%.sdc)
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)
	$(call layout,hte_top,handoff,$*)

$(HANDOFF_ENGINE)/hte_engine_pg.v: $(HANDOFF_ENGINE)/hte_engine_slow.spef
	@test -s $@ || { echo "handoff: the slow session left no $@"; exit 1; }

$(HANDOFF_TOP)/hte_top.lef $(HANDOFF_TOP)/hte_top_pg.v: $(HANDOFF_TOP)/hte_top_slow.spef
	@test -s $@ || { echo "handoff: the slow session left no $@"; exit 1; }

# Views that the flow already makes
# The top's GDS holds the engines' layout. The kit's SRAMs have no layout
# and stay empty cells in it.
$(HANDOFF_ENGINE)/hte_engine.gds: $(ENGINE)/final.gds
$(HANDOFF_ENGINE)/hte_engine.lef: $(ENGINE)/hte_engine.lef
$(HANDOFF_ENGINE)/hte_engine.v: $(ENGINE)/final.v
$(HANDOFF_TOP)/hte_top.gds: $(TOP)/final.gds
$(HANDOFF_TOP)/hte_top.v: $(TOP)/final.v
$(HANDOFF)/integration.rst: doc/integration.rst
$(HANDOFF_ENGINE)/hte_engine.gds $(HANDOFF_ENGINE)/hte_engine.lef $(HANDOFF_ENGINE)/hte_engine.v \
  $(HANDOFF_TOP)/hte_top.gds $(HANDOFF_TOP)/hte_top.v $(HANDOFF)/integration.rst:
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_ENGINE)/hte_engine_%.lib: $(ENGINE)/hte_engine_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Constraints of each level, mode and corner, standing alone
define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc $(HANDOFF_WORK)/$(1)_$(3)_arrivals.txt scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --level $(1) --mode $(2) --corner $(3) --constraints $$< \
	  --arrivals $(HANDOFF_WORK)/$(1)_$(3)_arrivals.txt --helper $(SIGNOFF_DIR)/sdc.tcl --out $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

.PHONY: handoff-views handoff-checks handoff-broken

handoff-views: $(HANDOFF_VIEWS)

# Read-back checks
# The LEF is read by KLayout and the GDS by the check's own reader, so that
# neither is read by the tool that wrote it. The timing sessions link the
# level's hand-off netlist with the hand-off views below it, and read its
# parasitics and constraints.
HANDOFF_LIBS_slow := $(SLOW_LIBS)
HANDOFF_LIBS_typical := $(TYPICAL_LIBS)
HANDOFF_LIBS_fast := $(FAST_LIBS)
HANDOFF_BLOCK_LIBS_hte_engine :=
HANDOFF_BLOCK_LIBS_hte_top = $(SRAM_LIBS) $(HANDOFF_ENGINE)/hte_engine_$(1).lib
HANDOFF_SUPPLY_LAYER_hte_engine := M6
HANDOFF_SUPPLY_LAYER_hte_top := M7
# Share of the outline left open by each layer's obstructions: the engine
# leaves its reserved M6 bands to the top, and the top leaves M8 and up.
HANDOFF_OPEN_hte_engine := M1=0:0 M5=0:0 M6=0.30:0.40 M7=1:1
HANDOFF_OPEN_hte_top := M1=0:0 M7=0:0 M8=1:1 M9=1:1
HANDOFF_NO_LAYOUT := fakeram*
HANDOFF_ESTIMATES_hte_top := --estimates

# $(call handoff_layout_check,LEVEL,LEF,GDS,REPORT)
handoff_layout_check = $(PYTHON_EXE) scripts/check_handoff_layout.py --level $(1) --def $(BUILD)/$(1)/final.def \
  --lef $(2) --gds $(3) --supply-layer $(HANDOFF_SUPPLY_LAYER_$(1)) --open $(HANDOFF_OPEN_$(1)) \
  --allow-empty '$(HANDOFF_NO_LAYOUT)' --report $(4)

# $(call handoff_timing,LEVEL,MODE,CORNER,SDC,BLOCK_LIBS,MODELS,DUMP): one read-back session. A
# session that fails leaves no dump, and the judge fails that.
define handoff_timing
	@echo "hand-off timing $(1) $(2) $(3): sta, log $(strip $(7:.dump=.log))"
	@rm -f $(7)
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) THREADS=$(HANDOFF_THREADS) LIBS="$(HANDOFF_LIBS_$(3)) $(5)" \
	NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef SDC=$(4) MODELS="$(6)" DUMP=$(strip $(7)) \
	sta -no_init -no_splash -exit scripts/handoff_timing.tcl > $(7:.dump=.log) 2>&1 || tail -5 $(7:.dump=.log)
endef

define handoff_check_rules
$(HANDOFF)/$(1)_layout_check.txt: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).gds $(BUILD)/$(1)/final.def \
  scripts/check_handoff_layout.py
	@echo "hand-off layout check $(1): $$@"
	@$$(call handoff_layout_check,$(1),$(HANDOFF)/$(1)/$(1).lef,$(HANDOFF)/$(1)/$(1).gds,$$@.next) \
	  || { rm -f $$@.next; exit 1; }
	@mv $$@.next $$@

$(HANDOFF)/$(1)_timing_check.txt: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/timing_$(1)_$(mode)_$(corner).dump)) scripts/check_handoff_timing.py
	@python3 scripts/check_handoff_timing.py \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    --session $(1)_$(mode)_$(corner) $(HANDOFF_WORK)/timing_$(1)_$(mode)_$(corner).dump \
	    $(HANDOFF_WORK)/timing_$(1)_$(mode)_$(corner).log)) \
	  --liberty $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.lib) --def $(BUILD)/$(1)/final.def $(HANDOFF_ESTIMATES_$(1)) \
	  --report $$@.next || { rm -f $$@.next; exit 1; }
	@mv $$@.next $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_check_rules,$(level))))

define handoff_timing_rule
$(HANDOFF_WORK)/timing_$(1)_$(2)_$(3).dump: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(3).spef \
  $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF)/$(1)/$(1)_$(3).lib $(call HANDOFF_BLOCK_LIBS_$(1),$(3)) \
  scripts/handoff_timing.tcl
	$$(call handoff_timing,$(1),$(2),$(3),$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc,$(call HANDOFF_BLOCK_LIBS_$(1),$(3)),\
	  $(HANDOFF)/$(1)/$(1)_$(3).lib,$$@)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing_rule,$(level),$(mode),$(corner))))))

# The top's timing view against flat timing
# Flat timing of the same netlists and parasitics, in the terms of the
# view: the clk_core ports at 0 ps from an ideal edge, no uncertainty and
# no input drivers, one session a corner.
HANDOFF_COMPARE_CORNERS := slow fast
.SECONDARY: $(HANDOFF_COMPARE_CORNERS:%=$(HANDOFF_WORK)/hte_top_func_%_compare.sdc)

$(HANDOFF_WORK)/hte_top_func_%_compare.sdc: $(HANDOFF_TOP)/hte_top_func_%.sdc
	sed -e '/^set_driving_cell/d' $< > $@

$(HANDOFF_WORK)/flat_ports_%.dump: $(HANDOFF_WORK)/hte_top_func_%_compare.sdc $(HANDOFF_TOP)/hte_top.v \
  $(HANDOFF_TOP)/hte_top_%.spef $(HANDOFF_ENGINE)/hte_engine.v $(HANDOFF_ENGINE)/hte_engine_%.spef \
  flow/hte_top/handoff_flat.tcl
	@rm -f $@
	$(call layout,hte_top,handoff_flat,$*)

$(HANDOFF)/hte_top_flat_comparison.txt: $(HANDOFF_COMPARE_CORNERS:%=$(HANDOFF_WORK)/flat_ports_%.dump) \
  $(HANDOFF_COMPARE_CORNERS:%=$(HANDOFF_TOP)/hte_top_%.lib) scripts/compare_handoff_flat.py
	python3 scripts/compare_handoff_flat.py $(foreach corner,$(HANDOFF_COMPARE_CORNERS),\
	  --corner $(corner) $(HANDOFF_TOP)/hte_top_$(corner).lib $(HANDOFF_WORK)/flat_ports_$(corner).dump) \
	  --sdc $(HANDOFF_TOP)/hte_top_func_slow.sdc --report $@

HANDOFF_CHECKS := $(LEVELS:%=$(HANDOFF)/%_layout_check.txt) $(LEVELS:%=$(HANDOFF)/%_timing_check.txt) \
  $(HANDOFF)/hte_top_flat_comparison.txt
handoff-checks: $(HANDOFF_CHECKS)

# Broken copies of the views
# Each check must fail on its own broken view, with the fault named: a LEF
# without a pin, a GDS cut short, constraints that name a missing port and
# a Liberty view cut short.
HANDOFF_BROKEN := $(HANDOFF)/broken

handoff-broken:
	@rm -rf $(HANDOFF_BROKEN) && mkdir -p $(HANDOFF_BROKEN)
	@awk '/^  PIN qry_valid$$/ {skip = 1} !skip {print} /^  END qry_valid$$/ {skip = 0}' \
	  $(HANDOFF_ENGINE)/hte_engine.lef > $(HANDOFF_BROKEN)/no_pin.lef
	@! cmp -s $(HANDOFF_BROKEN)/no_pin.lef $(HANDOFF_ENGINE)/hte_engine.lef
	@head -c 1000000 $(HANDOFF_ENGINE)/hte_engine.gds > $(HANDOFF_BROKEN)/cut.gds
	@{ cat $(HANDOFF_ENGINE)/hte_engine_func_slow.sdc; \
	  echo "set_input_delay -clock clk_core -max 100 [get_ports qry_missing]"; } > $(HANDOFF_BROKEN)/missing_port.sdc
	@head -c 200000 $(HANDOFF_ENGINE)/hte_engine_slow.lib > $(HANDOFF_BROKEN)/cut.lib
	@echo "hand-off check on a LEF without the pin qry_valid"
	@if $(call handoff_layout_check,hte_engine,$(HANDOFF_BROKEN)/no_pin.lef,$(HANDOFF_ENGINE)/hte_engine.gds,\
	    $(HANDOFF_BROKEN)/no_pin.txt) > /dev/null; then echo "check_handoff_layout.py passed a LEF without a pin"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_BROKEN)/no_pin.txt
	@grep -q "^FAIL hte_engine LEF pins: .*missing qry_valid" $(HANDOFF_BROKEN)/no_pin.txt
	@echo "hand-off check on a GDS cut short"
	@if $(call handoff_layout_check,hte_engine,$(HANDOFF_ENGINE)/hte_engine.lef,$(HANDOFF_BROKEN)/cut.gds,\
	    $(HANDOFF_BROKEN)/cut_gds.txt) > /dev/null; then echo "check_handoff_layout.py passed a GDS cut short"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_BROKEN)/cut_gds.txt
	@grep -q "^FAIL hte_engine GDS can't be read: .*runs past the end" $(HANDOFF_BROKEN)/cut_gds.txt
	@echo "hand-off check on constraints that name a missing port"
	$(call handoff_timing,hte_engine,func,slow,$(HANDOFF_BROKEN)/missing_port.sdc,,,$(HANDOFF_BROKEN)/missing_port.dump)
	@if python3 scripts/check_handoff_timing.py --session missing_port $(HANDOFF_BROKEN)/missing_port.dump \
	    $(HANDOFF_BROKEN)/missing_port.log --report $(HANDOFF_BROKEN)/missing_port.txt > /dev/null; then \
	  echo "check_handoff_timing.py passed constraints that name a missing port"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_BROKEN)/missing_port.txt
	@grep -q "^FAIL missing_port constraints read without warnings: .*qry_missing" $(HANDOFF_BROKEN)/missing_port.txt
	@echo "hand-off check on an engine timing view cut short, in a session of the top"
	$(call handoff_timing,hte_top,func,slow,$(HANDOFF_TOP)/hte_top_func_slow.sdc,$(SRAM_LIBS) $(HANDOFF_BROKEN)/cut.lib,,\
	  $(HANDOFF_BROKEN)/cut_lib.dump)
	@if python3 scripts/check_handoff_timing.py --session cut_lib $(HANDOFF_BROKEN)/cut_lib.dump \
	    $(HANDOFF_BROKEN)/cut_lib.log --report $(HANDOFF_BROKEN)/cut_lib.txt > /dev/null; then \
	  echo "check_handoff_timing.py passed a Liberty view cut short"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_BROKEN)/cut_lib.txt
	@grep -q "^FAIL cut_lib session: .*cut.lib" $(HANDOFF_BROKEN)/cut_lib.txt
	@echo "each hand-off check failed on its broken view"
