# Godwit-HTE build (tools/README.rst names the tool of each step)

BUILD := build
LEVELS := hte_engine hte_top
THREADS := 4
# Jobs of the sign-off command; they change no layout, so they are not in any
# stage's key
SIGNOFF_JOBS := 8
# Further options of the sign-off command at both levels, such as --record,
# which writes each level's figures to runs/signoff.csv (README, section
# Release; a release run with --release is a run of its own)
SIGNOFF_FLAGS ?=

.PHONY: all synth floorplan place views clock route final signoff-engine pictures final-pictures check-floorplan check-floorplan-fails \
  check-runs equivalence equivalence-top ci-flow ci clean-flow hte_engine hte_top FORCE \
  model bench bench4 check-clocks check-reset-x check-reset-x-netlist check-scan check-vt check-vt-fails readme-picture \
  top-clock top-route top-eco top-final signoff-top check-flat check-flat-fails \
  signoff check-final count-cells count-cells-fails handoff handoff-fails \
  cell-tables cell-tables-fails scan-broadcast scan-broadcast-fails bank-gates bank-gates-fails \
  check-reset-data check-reset-data-fails base-switch base-switch-fails \
  memory-reset memory-reset-fails
all: place pictures check-floorplan

-include tools/sim.mk
include tools/tools.mk

# Platform
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := R L
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs = $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAMS := fakeram7_256x256 fakeram_256x128 fakeram7_256x32
SRAM_LEFS := $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef)
SRAM_LIBS := $(SRAMS:%=$(LIB_DIR)/%.lib)

# Cells kept out: the platform's own bars, and the flops without a scan twin.
# Layout may size the scan flops that replace the plain ones.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) DFFHQx4_* DFFLQx4_*
DONT_USE := $(filter-out SDF*,$(SYNTH_DONT_USE)) SDFL*

export PLATFORM_DIR TECH_LEF CELL_LEFS SLOW_LIBS TYPICAL_LIBS FAST_LIBS DONT_USE THREADS

# Design
RTL := rtl/hte_pkg.sv $(filter-out rtl/hte_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# Each level is synthesized from the sources that its design file lists, so
# that a change in the top's RTL does not redo the engine.
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
RTL_hte_engine := $(call design_files,hte_engine)
RTL_hte_top := $(call design_files,hte_top)
sdc_of = $(firstword $(wildcard constraints/$(1)_flow.sdc) constraints/$(1)_func.sdc)
SDC_hte_engine ?= $(call sdc_of,hte_engine)
SDC_hte_top ?= $(call sdc_of,hte_top)
# The flow's constraints source the functional ones, so a stage is keyed on
# every constraint file of its level.
SDC_DEPS_hte_engine := constraints/hte_engine_flow.sdc constraints/hte_engine_func.sdc
SDC_DEPS_hte_top := constraints/hte_top_flow.sdc constraints/hte_top_func.sdc constraints/hte_top_shift.sdc
VIEWS_SDC_hte_engine ?= $(firstword $(wildcard constraints/hte_engine_views.sdc) $(SDC_hte_engine))

ENGINE := $(BUILD)/hte_engine
ENGINE_VIEWS_STAGE ?= final
export ENGINE_VIEWS_STAGE
ENGINE_VIEWS := $(ENGINE)/hte_engine.lef $(foreach corner,slow typical fast,$(ENGINE)/hte_engine_$(corner).lib)
hte_top_BLACKBOXES := hte_engine
hte_top_MACRO_LEFS := $(SRAM_LEFS) $(BUILD)/hte_engine/hte_engine.lef
hte_top_MACRO_LIBS := $(SRAM_LIBS) $(BUILD)/hte_engine/hte_engine_slow.lib
hte_top_VIEWS := $(ENGINE_VIEWS)
hte_top_PLACE_SCRIPTS := flow/hte_top/reset.tcl flow/hte_top/crossbar_registers.tcl flow/hte_top/config_stages.tcl flow/hte_top/test_enables.tcl

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

# The top's chains run through the engine's, which its check traces too.
hte_top_CHECK_DEPS := $(BUILD)/hte_engine/placed.def
hte_top_CHECK_ARGS := --block-def hte_engine=$(BUILD)/hte_engine/placed.def

# A stage is redone when the content of its inputs changes, not their dates.
# Its key file holds their hashes and settings and is rewritten only when
# these change.
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

define level_rules
$(BUILD)/$(1)/synth.key: $(RTL_$(1)) $(SDC_DEPS_$(1)) tools/synth.tcl $($(1)_VIEWS) FORCE
	$$(call write_key,'$(TOOL_VERSIONS)' '$(SLOW_LIBS) $(SRAM_LIBS)' '$(SYNTH_DONT_USE)' $(THREADS))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.key
	$$(call synthesize,$(1))

$(BUILD)/$(1)/floorplan.key: $(BUILD)/$(1)/synth.v $(SDC_DEPS_$(1)) $(FLOW_LIB) \
  $(addprefix flow/$(1)/,setup.tcl floorplan.tcl power.tcl) $($(1)_VIEWS) FORCE
	$$(call write_key,'$(TOOL_VERSIONS)' '$(DONT_USE)' $(THREADS))

$(BUILD)/$(1)/floorplan.odb $(BUILD)/$(1)/floorplan.def &: $(BUILD)/$(1)/floorplan.key
	$$(call layout,$(1),floorplan)

$(BUILD)/$(1)/place.key: $(BUILD)/$(1)/floorplan.odb $(SDC_DEPS_$(1)) $(FLOW_LIB) \
  $(addprefix flow/$(1)/,setup.tcl place.tcl) $($(1)_PLACE_SCRIPTS) $($(1)_VIEWS) FORCE
	$$(call write_key,'$(TOOL_VERSIONS)' '$(DONT_USE)' $(THREADS))

$(BUILD)/$(1)/placed.odb $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/placed.v &: $(BUILD)/$(1)/place.key
	$$(call layout,$(1),place)

$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/placed.def scripts/picture.tcl
	@echo "picture $(1): $$@"
	@LEFS="$(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS)" DEF=$$< IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def scripts/picture.tcl
	@echo "picture $(1) with routing: $$@"
	@LEFS="$(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS)" DEF=$$< IMAGE=$$@ ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/picture.tcl > $(BUILD)/$(1)/final_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/final_picture.log; exit 1; }

$(BUILD)/$(1)/floorplan_check.txt: $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/floorplan.def scripts/check_floorplan.py \
  flow/$(1)/setup.tcl $($(1)_CHECK_DEPS)
	@echo "floorplan check $(1): $$@"
	@python3 scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/placed.def \
	  --settings flow/$(1)/setup.tcl --lef $(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS) \
	  $($(1)_CHECK_ARGS) > $$@.next || { cat $$@.next; rm -f $$@.next; exit 1; }
	@mv $$@.next $$@ && cat $$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Back end of the engine: clock tree, routing and the final database, each
# stage keyed like the ones before it
BACK_END_KEY = '$(TOOL_VERSIONS)' '$(DONT_USE)' '$(SLOW_LIBS) $(FAST_LIBS)' $(THREADS)
ENGINE_FLOW = $(FLOW_LIB) flow/hte_engine/setup.tcl $(SDC_DEPS_hte_engine) $(wildcard $(STAGE_HOOKS)/engine_*.tcl)

$(ENGINE)/clock.key: $(ENGINE)/placed.odb $(ENGINE_FLOW) flow/hte_engine/clock.tcl FORCE
	$(call write_key,$(BACK_END_KEY))

$(ENGINE)/clock.odb $(ENGINE)/clock.def &: $(ENGINE)/clock.key
	$(call layout,hte_engine,clock)

$(ENGINE)/route.key: $(ENGINE)/clock.odb $(ENGINE_FLOW) flow/hte_engine/route.tcl FORCE
	$(call write_key,$(BACK_END_KEY))

$(ENGINE)/route.odb $(ENGINE)/route.def &: $(ENGINE)/route.key
	$(call layout,hte_engine,route)

$(ENGINE)/final.key: $(ENGINE)/route.odb $(ENGINE_FLOW) flow/hte_engine/finish.tcl FORCE
	$(call write_key,$(BACK_END_KEY))

$(ENGINE)/final.odb $(ENGINE)/final.def $(ENGINE)/final.v &: $(ENGINE)/final.key
	$(call layout,hte_engine,finish)

# The stream keeps the cells as instances of the kit's own layouts. The
# technology file's LEF paths count from the DEF's folder, so it is written
# there.
PYTHON_EXE ?= python3
KLAYOUT ?= klayout
define stream
	@echo "stream $(1): KLayout, log $(BUILD)/$(1)/stream.log"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$(1)/stream.lyt --reference-dir $(BUILD)/$(1) \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $($(1)_MACRO_LEFS)
	@$(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final.def \
	  -rd in_files="$(CELL_GDS) $($(1)_MACRO_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(BUILD)/$(1)/stream.lyt -rd out_file=$(@:.gds=.next.gds) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/stream.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/stream.log; exit 1; }
	@mv -f $(@:.gds=.next.gds) $@
endef

# KLayout stamps the time into the GDS, so the stream is keyed on the DEF's
# content and redone only when that changes.
$(ENGINE)/stream.key: $(ENGINE)/final.def $(CELL_GDS) FORCE
	$(call write_key,'$(KLAYOUT)')

$(ENGINE)/final.gds: $(ENGINE)/stream.key
	$(call stream,hte_engine)

# Abstract and timing views of the engine, for the top. They come from the
# final database, or from an earlier stage so that the top can start before
# the engine is routed (make ENGINE_VIEWS_STAGE=placed). Each corner's timing
# view is written in a session of its own, since a session with several
# corners gives every view the slow clock-to-output.
$(ENGINE)/views.key: $(ENGINE)/$(ENGINE_VIEWS_STAGE).odb $(VIEWS_SDC_hte_engine) $(FLOW_LIB) \
  flow/hte_engine/setup.tcl flow/hte_engine/views.tcl FORCE
	$(call write_key,'$(TOOL_VERSIONS)' '$(TYPICAL_LIBS)' $(ENGINE_VIEWS_STAGE))

$(ENGINE)/hte_engine.lef $(ENGINE)/hte_engine_slow.lib &: $(ENGINE)/views.key
	$(call layout,hte_engine,views,slow)

$(ENGINE)/hte_engine_typical.lib: $(ENGINE)/views.key
	$(call layout,hte_engine,views,typical)

$(ENGINE)/hte_engine_fast.lib: $(ENGINE)/views.key
	$(call layout,hte_engine,views,fast)

# Back end of the top: clock tree, routing and the final database, keyed
# like the engine's stages, and its GDS, which takes in the engine's
TOP := $(BUILD)/hte_top
TOP_FLOW = $(FLOW_LIB) flow/hte_top/setup.tcl flow/hte_top/back_end.tcl $(SDC_DEPS_hte_top) $(ENGINE_VIEWS) \
  $(wildcard $(STAGE_HOOKS)/top_*.tcl)
hte_top_MACRO_GDS := $(ENGINE)/final.gds

$(TOP)/clock.key: $(TOP)/placed.odb $(TOP_FLOW) flow/hte_top/clock.tcl flow/hte_top/sram_clocks.tcl \
  flow/hte_top/test_enables.tcl FORCE
	$(call write_key,$(BACK_END_KEY))

$(TOP)/clock.odb $(TOP)/clock.def &: $(TOP)/clock.key
	$(call layout,hte_top,clock)

$(TOP)/route.key: $(TOP)/clock.odb $(TOP_FLOW) flow/hte_top/route.tcl FORCE
	$(call write_key,$(BACK_END_KEY))

$(TOP)/route.odb $(TOP)/route.def &: $(TOP)/route.key
	$(call layout,hte_top,route)

$(TOP)/eco.key: $(TOP)/route.odb $(TOP_FLOW) flow/hte_top/eco.tcl FORCE
	$(call write_key,$(BACK_END_KEY))

$(TOP)/eco.odb $(TOP)/eco.def &: $(TOP)/eco.key
	$(call layout,hte_top,eco)

$(TOP)/final.key: $(TOP)/eco.odb $(TOP_FLOW) flow/hte_top/finish.tcl FORCE
	$(call write_key,$(BACK_END_KEY))

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/final.key
	$(call layout,hte_top,finish)

# The FIFO SRAMs of the kit have no layout and stay empty cells.
$(TOP)/final.gds: export GDS_ALLOW_EMPTY = fakeram.*
$(TOP)/final.gds: $(TOP)/final.def $(hte_top_MACRO_GDS)
	$(call stream,hte_top)

top-clock: $(TOP)/clock.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-final: $(TOP)/final.def $(TOP)/final.gds

# Flat timing across the levels: the top's final netlist with each engine's
# own netlist and parasitics at its instance, one session for each mode and
# corner. FLAT_LEVEL=hte_engine times the engine alone.
FLAT_LEVEL ?= hte_top
FLAT_DIR := $(BUILD)/flat
FLAT_LIBS_slow := $(SLOW_LIBS) $(SRAM_LIBS)
FLAT_LIBS_fast := $(FAST_LIBS) $(SRAM_LIBS)
FLAT_NETLISTS_hte_engine := $(ENGINE)/final.v
FLAT_NETLISTS_hte_top := $(TOP)/final.v $(ENGINE)/final.v
FLAT_BLOCK_SPEFS_hte_top := $(foreach index,0 1 2 3,u_engine$(index)=$(ENGINE)/final.spef)
FLAT_DUMPS = $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_DIR)/$(FLAT_LEVEL)_$(mode)_$(corner).txt))

check-flat:
	@mkdir -p $(FLAT_DIR)
	$(call flat_timing,$(FLAT_LEVEL),func,slow)
	$(call flat_timing,$(FLAT_LEVEL),func,fast)
	$(call flat_timing,$(FLAT_LEVEL),shift,slow)
	$(call flat_timing,$(FLAT_LEVEL),shift,fast)
	@python3 scripts/check_flat_timing.py $(FLAT_DUMPS) --report $(FLAT_DIR)/$(FLAT_LEVEL)_report.txt

# The flat timing check must fail on a dump with a skew, an insertion delay
# and a crossing over their limits, on these alone, and on a dump that a
# session left unfinished.
check-flat-fails:
	@mkdir -p $(FLAT_DIR)
	@if python3 scripts/check_flat_timing.py tests/cases/flat_timing_bad.txt > $(FLAT_DIR)/bad_report.txt 2>&1; then \
	  cat $(FLAT_DIR)/bad_report.txt; echo "check_flat_timing.py passed a bad dump"; exit 1; \
	fi
	@grep -v "^PASS" $(FLAT_DIR)/bad_report.txt
	@for item in "skew clk_cfg" "insertion clk_core" "crossing clk_core/clk_mem"; do \
	  grep -q "^FAIL hte_top func slow $$item:" $(FLAT_DIR)/bad_report.txt \
	    || { echo "check_flat_timing.py missed the fault: $$item"; exit 1; }; \
	done
	@test $$(grep -c '^FAIL' $(FLAT_DIR)/bad_report.txt) -eq 3 \
	  || { echo "check_flat_timing.py failed more than the three faults"; exit 1; }
	@sed '$$d' tests/cases/flat_timing_bad.txt > $(FLAT_DIR)/unfinished.txt
	@if python3 scripts/check_flat_timing.py $(FLAT_DIR)/unfinished.txt > $(FLAT_DIR)/unfinished_report.txt 2>&1 \
	    || ! grep -q "no end line" $(FLAT_DIR)/unfinished_report.txt; then \
	  cat $(FLAT_DIR)/unfinished_report.txt; echo "check_flat_timing.py passed an unfinished dump"; exit 1; \
	fi
	@echo "check_flat_timing.py failed the bad dump on each of its faults, and the unfinished one"

# Cells of the routed top by kind, with its repeaters by bus and its hold
# buffers by endpoint. It reads the final DEF and netlist as they are and never
# rebuilds them, so it has no prerequisites and fails where one is missing.
CELLS_RUN ?=
count-cells:
	@python3 scripts/count_cells.py --def $(TOP)/final.def --netlist $(TOP)/final.v --synth $(TOP)/synth.v \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(hte_top_MACRO_LEFS) $(CELLS_RUN:%=--run %) > $(TOP)/cell_kinds.txt.next \
	  || { rm -f $(TOP)/cell_kinds.txt.next; exit 1; }
	@mv $(TOP)/cell_kinds.txt.next $(TOP)/cell_kinds.txt && cat $(TOP)/cell_kinds.txt

# The count must take a small layout, and fail on a DEF line and a netlist
# statement that it can't parse and on a missing netlist.
COUNT_CASE := --def tests/cases/count_cells.def --netlist tests/cases/count_cells.v \
  --synth tests/cases/count_cells_synth.v --lef $(TECH_LEF) $(CELL_LEFS)
count-cells-fails:
	@mkdir -p $(BUILD)/count_cells
	@python3 scripts/count_cells.py $(COUNT_CASE) > $(BUILD)/count_cells/good.txt 2>&1 \
	  || { cat $(BUILD)/count_cells/good.txt; echo "count_cells.py failed the good case"; exit 1; }
	@grep -q "^hold buffers  *all  *1$$" $(BUILD)/count_cells/good.txt \
	  || { cat $(BUILD)/count_cells/good.txt; echo "count_cells.py miscounted the good case"; exit 1; }
	@sed '/^COMPONENTS/i GARBAGE 1 ;' tests/cases/count_cells.def > $(BUILD)/count_cells/bad.def
	@sed 's/^endmodule/ frob;\nendmodule/' tests/cases/count_cells.v > $(BUILD)/count_cells/bad.v
	@for case in "--def $(BUILD)/count_cells/bad.def:line not parsed" \
	  "--netlist $(BUILD)/count_cells/bad.v:statement not parsed" \
	  "--netlist $(BUILD)/count_cells/missing.v:can't be read"; do \
	  if python3 scripts/count_cells.py $(COUNT_CASE) $${case%%:*} > $(BUILD)/count_cells/bad.txt 2>&1 \
	      || ! grep -q "$${case#*:}" $(BUILD)/count_cells/bad.txt; then \
	    cat $(BUILD)/count_cells/bad.txt; echo "count_cells.py did not fail on: $${case%%:*}"; exit 1; \
	  fi; \
	  grep FAIL $(BUILD)/count_cells/bad.txt; \
	done
	@echo "count_cells.py counted the good case and failed each bad one"

# The specification's per-unit cell tables (section Size). Each level is
# synthesized again with every module built within its own borders, so that
# every cell belongs to one unit, and the flow's flat netlist gives the last
# row. make cell-tables compares both tables with the specification's and
# fails on a difference; with UPDATE=1 it writes them there instead.
CELL_TABLES := $(BUILD)/cell_tables
define cell_table_rules
$(CELL_TABLES)/$(1)/synth.key: $(RTL_$(1)) $(SDC_DEPS_$(1)) tools/synth.tcl tools/synth_units.tcl $($(1)_VIEWS) FORCE
	$$(call write_key,'$(TOOL_VERSIONS)' '$(SLOW_LIBS) $(SRAM_LIBS)' '$(SYNTH_DONT_USE)' $(THREADS))

$(CELL_TABLES)/$(1)/synth_paths.v: $(CELL_TABLES)/$(1)/synth.key
	$$(call synthesize_units,$(1),$(CELL_TABLES)/$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call cell_table_rules,$(level))))

CELL_TABLE_INPUTS := $(LEVELS:%=$(CELL_TABLES)/%/synth_paths.v) $(LEVELS:%=$(BUILD)/%/synth.v)
cell_table_args = --level $(1) --units $(CELL_TABLES)/$(1)/synth_paths.v \
  --units-cells $(CELL_TABLES)/$(1)/synth_cells.rpt --flat $(BUILD)/$(1)/synth.v \
  --flat-cells $(BUILD)/$(1)/synth_cells.rpt --lef $(TECH_LEF) $(CELL_LEFS) $(hte_top_MACRO_LEFS)
cell-tables: $(CELL_TABLE_INPUTS)
	@for level in $(LEVELS); do \
	  python3 scripts/cell_tables.py $(call cell_table_args,$$level) --spec doc/specification.rst \
	    $(if $(UPDATE),--write) > $(CELL_TABLES)/$$level.rst.log || { cat $(CELL_TABLES)/$$level.rst.log; exit 1; }; \
	  cat $(CELL_TABLES)/$$level.rst.log; \
	done

# The comparison must fail on a table with one figure changed, and the count
# on a netlist statement that it can't parse and on a cell with no area.
cell-tables-fails: $(CELL_TABLE_INPUTS)
	@mkdir -p $(CELL_TABLES)/fails
	@sed '/^dispatch  /s/314 /315 /' doc/specification.rst > $(CELL_TABLES)/fails/spec.rst
	@cmp -s doc/specification.rst $(CELL_TABLES)/fails/spec.rst && { echo "cell-tables-fails: no figure changed"; exit 1; } || true
	@sed 's/^endmodule/ frob;\nendmodule/' $(CELL_TABLES)/hte_engine/synth_paths.v > $(CELL_TABLES)/fails/statement.v
	@grep -v "INVx1_ASAP7_75t_R" $(CELL_TABLES)/hte_engine/synth_cells.rpt > $(CELL_TABLES)/fails/cells.rpt
	@for case in "--spec $(CELL_TABLES)/fails/spec.rst:differs from the netlists" \
	  "--units $(CELL_TABLES)/fails/statement.v:statement not parsed" \
	  "--units-cells $(CELL_TABLES)/fails/cells.rpt:has no area"; do \
	  if python3 scripts/cell_tables.py $(call cell_table_args,hte_engine) --spec doc/specification.rst $${case%%:*} \
	      > $(CELL_TABLES)/fails/out.txt 2>&1 || ! grep -q "$${case#*:}" $(CELL_TABLES)/fails/out.txt; then \
	    tail -5 $(CELL_TABLES)/fails/out.txt; echo "cell_tables.py did not fail on: $${case%%:*}"; exit 1; \
	  fi; \
	  grep FAIL $(CELL_TABLES)/fails/out.txt; \
	done
	@echo "cell_tables.py failed the changed table, the bad statement and the cell with no area"

# Own checks on the final netlists of both levels: scan shift through every
# chain, the four-state reset check and the SLVT share
check-final: $(ENGINE)/final.def $(TOP)/final.def
	BUILD_DIR=$(abspath $(BUILD))/tests/scan_final tests/scan/run.sh --level hte_engine \
	  --netlist $(ENGINE)/final.v --def $(ENGINE)/final.def
	BUILD_DIR=$(abspath $(BUILD))/tests/scan_final tests/scan/run.sh --level hte_top \
	  --netlist $(TOP)/final.v --def $(TOP)/final.def --block hte_engine=$(ENGINE)/final.v
	BUILD_DIR=$(abspath $(BUILD))/tests/reset_x_final tests/reset_x/run.sh --netlist $(TOP)/final.v --engine $(ENGINE)/final.v
	python3 scripts/check_vt.py $(ENGINE)/final.def
	python3 scripts/check_vt.py $(TOP)/final.def --block hte_engine=$(ENGINE)/final.def

# Both levels from a clean checkout to GDS, the sign-off command at each
# level, and the project's own checks. Each step runs even when one before
# it fails, and the target fails if any did.
# The engine's sign-off and the top's layout run side by side; the top's
# sign-off reads the engine's report, so it starts once both have ended.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j 2 signoff-engine top-final || { echo "make signoff: signoff-engine or top-final failed"; status=1; }; \
	for target in signoff-top check-flat check-final check-floorplan check-reset-data check-flat-fails check-vt-fails \
	    check-reset-data-fails; do \
	  $(MAKE) --no-print-directory $$target || { echo "make signoff: $$target failed"; status=1; }; \
	done; exit $$status

# Sign-off of the routed top, once the engine's has passed
signoff-top: top-final
	signoff run signoff/hte_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/hte_top

synth: $(LEVELS:%=$(BUILD)/%/synth.v)
floorplan: $(LEVELS:%=$(BUILD)/%/floorplan.odb)
place: $(LEVELS:%=$(BUILD)/%/placed.def)
views: $(ENGINE_VIEWS)
clock: $(ENGINE)/clock.odb
route: $(ENGINE)/route.odb
final: $(ENGINE)/final.def $(ENGINE)/final.gds $(ENGINE_VIEWS)
pictures: $(LEVELS:%=$(BUILD)/%/placed.png)

final-pictures: $(LEVELS:%=$(BUILD)/%/final.png)

# The README's pictures of the top, placed and routed, a third of the full size
readme-picture: $(BUILD)/hte_top/placed.png $(BUILD)/hte_top/final.png scripts/shrink_png.py
	@mkdir -p doc/images
	python3 scripts/shrink_png.py $(BUILD)/hte_top/placed.png doc/images/hte_top_placed.png --factor 3
	python3 scripts/shrink_png.py $(BUILD)/hte_top/final.png doc/images/hte_top_final.png --factor 3

check-floorplan: $(LEVELS:%=$(BUILD)/%/floorplan_check.txt)
hte_engine: $(BUILD)/hte_engine/placed.def

# Sign-off of the routed engine; it runs for half an hour or more
signoff-engine: final
	signoff run signoff/hte_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/hte_engine
hte_top: $(BUILD)/hte_top/placed.def

# Equivalence of the engine's last netlist with its RTL, and of the top's
# synthesized netlist with its RTL
equivalence: $(EQUIVALENCE_hte_engine)

equivalence-top: $(EQUIVALENCE_hte_top)

# Logs and reports of both levels' layout runs
check-runs: place
	@status=0; $(foreach level,$(LEVELS),$(call check_run_command,$(level)) || status=1;) exit $$status

# The floorplan check must fail on a known bad placement, and for the faults
# that it holds, not for a file that it can't read.
check-floorplan-fails:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py --level hte_engine --def tests/cases/floorplan_bad.def \
	    --entry-def tests/cases/floorplan_bad.def --settings flow/hte_engine/setup.tcl --lef $(TECH_LEF) $(CELL_LEFS) \
	    > $(BUILD)/floorplan_bad.txt 2>&1; then \
	  cat $(BUILD)/floorplan_bad.txt; echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	fi
	@grep FAIL $(BUILD)/floorplan_bad.txt
	@for item in "pin sides" "utilization at placement entry" "keep-out M6 bands" "scan chain lengths"; do \
	  grep -q "^FAIL hte_engine $$item:" $(BUILD)/floorplan_bad.txt \
	    || { echo "check_floorplan.py missed the fault: $$item"; exit 1; }; \
	done
	@! grep -q "can't be read" $(BUILD)/floorplan_bad.txt
	@echo "check_floorplan.py failed the bad floorplan on each of its faults"

# CI: the engine through placement, its logs, its floorplan and its equivalence
ci-flow: $(BUILD)/hte_engine/placed.def
	$(call check_run,hte_engine)
	@$(MAKE) --no-print-directory $(BUILD)/hte_engine/floorplan_check.txt
	@$(MAKE) --no-print-directory check-floorplan-fails
	@$(MAKE) --no-print-directory equivalence

# Checks of every landing, and the protocol models outside them
ci:
	scripts/ci.sh

model:
	model/run_models.sh

# Testbench on the RTL, in two states and one test in four
bench:
	tests/run_bench.sh $(BUILD)/bench

bench4:
	tools/bench4.sh latency

# Own checks
check-clocks:
	tests/clocks/run.sh

check-reset-x:
	tests/reset_x/run.sh

# Scan shift in the middle of a broadcast, then the resets and checked traffic
scan-broadcast:
	tests/scan_broadcast/run.sh $(BUILD)/scan_broadcast

# The bench must fail on a copy of the RTL with a planted fault, every run of
# it on a stale write. The default fault keeps the remote-update queues'
# complete bits through the core reset.
SCAN_FAULT ?= remote_complete_held
SCAN_FAULT_DIR := $(BUILD)/scan_broadcast_fault
scan-broadcast-fails:
	@tests/scan_broadcast/plant_fault.sh $(SCAN_FAULT) $(SCAN_FAULT_DIR)
	@if RTL_ROOT=$(abspath $(SCAN_FAULT_DIR)) tests/scan_broadcast/run.sh $(SCAN_FAULT_DIR)/bench \
	    > $(SCAN_FAULT_DIR)/run.txt 2>&1; then \
	  cat $(SCAN_FAULT_DIR)/run.txt; echo "the scan broadcast bench passed the fault $(SCAN_FAULT)"; exit 1; \
	fi
	@cat $(SCAN_FAULT_DIR)/run.txt
	@test $$(grep -c '^FAIL +seed' $(SCAN_FAULT_DIR)/run.txt) -eq 2 \
	  || { echo "the scan broadcast bench did not fail both runs on the fault $(SCAN_FAULT)"; exit 1; }
	@for log in $(SCAN_FAULT_DIR)/bench/seed_*.log; do \
	  grep -q "stale write on channel" $$log || { echo "no stale write reported in $$log"; exit 1; }; \
	done
	@echo "the scan broadcast bench failed both runs on the fault $(SCAN_FAULT), on stale writes"

# BASE writes while updates are between their owner's read and their writes
base-switch:
	tests/base_switch/run.sh $(BUILD)/base_switch

# The bench must fail both runs, on its own checks, on a copy of the RTL with
# a fault in the hold of updates during a BASE write. The default fault takes
# the owners as idle as soon as the hold starts, so BASE changes under the
# updates at the owners.
SWITCH_FAULT ?= idle_at_once
SWITCH_FAULT_DIR := $(BUILD)/base_switch_fault
base-switch-fails:
	@tests/base_switch/plant_fault.sh $(SWITCH_FAULT) $(SWITCH_FAULT_DIR)
	@if RTL_ROOT=$(abspath $(SWITCH_FAULT_DIR)) tests/base_switch/run.sh $(SWITCH_FAULT_DIR)/bench \
	    > $(SWITCH_FAULT_DIR)/run.txt 2>&1; then \
	  cat $(SWITCH_FAULT_DIR)/run.txt; echo "the BASE switch bench passed the fault $(SWITCH_FAULT)"; exit 1; \
	fi
	@cat $(SWITCH_FAULT_DIR)/run.txt
	@! grep -q -e '^PASS' -e '^FAIL build' $(SWITCH_FAULT_DIR)/run.txt \
	  || { echo "the BASE switch bench did not fail every run on the fault $(SWITCH_FAULT)"; exit 1; }
	@test $$(grep -c '^FAIL +seed' $(SWITCH_FAULT_DIR)/run.txt) -eq 2 \
	  || { echo "the BASE switch bench did not fail both runs on the fault $(SWITCH_FAULT)"; exit 1; }
	@for log in $(SWITCH_FAULT_DIR)/bench/seed_*.log; do \
	  grep -v '^- ' $$log | tail -n 1 | grep -q '^BENCH FAIL: cycle' && grep -q '^ERROR cycle' $$log \
	    || { echo "no check of the bench failed in $$log"; exit 1; }; \
	done
	@echo "the BASE switch bench failed both runs on the fault $(SWITCH_FAULT), each on its own check"

# The channel write side's gated banks in lockstep with the enable multiplexers
bank-gates:
	tests/bank_gates/run.sh $(BUILD)/bank_gates

# The bench must fail every run, on its own comparison, on a copy of the RTL
# with a fault in the write side. The default fault opens the low bank's gate
# on every write beat.
BANK_FAULT ?= low_gate_valid
BANK_FAULT_DIR := $(BUILD)/bank_gates_fault
bank-gates-fails:
	@tests/bank_gates/plant_fault.sh $(BANK_FAULT) $(BANK_FAULT_DIR)
	@if RTL_ROOT=$(abspath $(BANK_FAULT_DIR)) tests/bank_gates/run.sh $(BANK_FAULT_DIR)/bench \
	    > $(BANK_FAULT_DIR)/run.txt 2>&1; then \
	  cat $(BANK_FAULT_DIR)/run.txt; echo "the bank gates bench passed the fault $(BANK_FAULT)"; exit 1; \
	fi
	@cat $(BANK_FAULT_DIR)/run.txt
	@! grep -q -e '^PASS' -e '^FAIL build' $(BANK_FAULT_DIR)/run.txt \
	  || { echo "the bank gates bench did not fail every run on the fault $(BANK_FAULT)"; exit 1; }
	@test $$(grep -c '^FAIL +seed' $(BANK_FAULT_DIR)/run.txt) -eq 5 \
	  || { echo "the bank gates bench did not fail all five runs on the fault $(BANK_FAULT)"; exit 1; }
	@for log in $(BANK_FAULT_DIR)/bench/seed_*.log $(BANK_FAULT_DIR)/bench/four_state.log; do \
	  grep -q '^ERROR' $$log || { echo "no comparison failed in $$log"; exit 1; }; \
	done
	@echo "the bank gates bench failed all five runs on the fault $(BANK_FAULT), each on its own comparison"

# A memory reset while every channel owes writes an acknowledgement, then
# traffic after it
memory-reset:
	tests/memory_reset/run.sh $(BUILD)/memory_reset

# The bench must fail both runs, on its own checks, on a copy of the RTL with
# a fault in the write side's flush of owed writes. The default fault inverts
# bit 6 of the owed count's down step. The RTL's assertions are off in these
# runs, since an owner's assertion on a stray acknowledgement would otherwise
# end the run before the bench's checks see its effect at the ports.
RESET_FAULT ?= owed_down_bit6
RESET_FAULT_DIR := $(BUILD)/memory_reset_fault
memory-reset-fails:
	@tests/memory_reset/plant_fault.sh $(RESET_FAULT) $(RESET_FAULT_DIR)
	@if BENCH_ASSERT=0 RTL_ROOT=$(abspath $(RESET_FAULT_DIR)) tests/memory_reset/run.sh $(RESET_FAULT_DIR)/bench \
	    > $(RESET_FAULT_DIR)/run.txt 2>&1; then \
	  cat $(RESET_FAULT_DIR)/run.txt; echo "the memory reset bench passed the fault $(RESET_FAULT)"; exit 1; \
	fi
	@cat $(RESET_FAULT_DIR)/run.txt
	@! grep -q -e '^PASS' -e '^FAIL build' $(RESET_FAULT_DIR)/run.txt \
	  || { echo "the memory reset bench did not fail every run on the fault $(RESET_FAULT)"; exit 1; }
	@test $$(grep -c '^FAIL +seed' $(RESET_FAULT_DIR)/run.txt) -eq 2 \
	  || { echo "the memory reset bench did not fail both runs on the fault $(RESET_FAULT)"; exit 1; }
	@for log in $(RESET_FAULT_DIR)/bench/seed_*.log; do \
	  grep -v '^- ' $$log | tail -n 1 | grep -q '^BENCH FAIL: cycle' && grep -q '^ERROR cycle' $$log \
	    || { echo "no check of the bench failed in $$log"; exit 1; }; \
	done
	@echo "the memory reset bench failed both runs on the fault $(RESET_FAULT), each on its own check"

# Registers that sample an asynchronously asserted reset as data, in the
# synthesized netlists of both levels
check-reset-data: $(LEVELS:%=$(BUILD)/%/synth.v)
	python3 scripts/check_reset_data.py $(BUILD)/hte_top/synth.v $(BUILD)/hte_engine/synth.v \
	  --liberty $(SLOW_LIBS) $(SRAM_LIBS)

# The reset data check must fail on a hand-made netlist whose one fault is a
# clk_mem register that takes the core reset synchronizer's output, and pass
# the legal uses beside it, not fail for a file that it can't read.
RESET_DATA_FAULT := FAIL drop_count[0] (D on clk_mem): takes core_q1 (stages[1] of u_clocks.u_core_reset), the reset of clk_tree
check-reset-data-fails:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_reset_data.py tests/cases/reset_data_bad.v --liberty $(SLOW_LIBS) $(SRAM_LIBS) \
	    > $(BUILD)/reset_data_bad.txt 2>&1; then \
	  cat $(BUILD)/reset_data_bad.txt; echo "check_reset_data.py passed a bad netlist"; exit 1; \
	fi
	@grep FAIL $(BUILD)/reset_data_bad.txt
	@grep -q -F "$(RESET_DATA_FAULT)" $(BUILD)/reset_data_bad.txt \
	  || { echo "check_reset_data.py missed the fault"; exit 1; }
	@test $$(grep -c '^    FAIL ' $(BUILD)/reset_data_bad.txt) -eq 1 \
	  || { echo "check_reset_data.py failed more than the one fault"; exit 1; }
	@! grep -q '^ERROR' $(BUILD)/reset_data_bad.txt
	@echo "check_reset_data.py failed the bad netlist on its one fault"

check-reset-x-netlist: $(BUILD)/hte_top/placed.def $(BUILD)/hte_engine/placed.def
	tests/reset_x/run.sh --netlist $(BUILD)/hte_top/placed.v --engine $(BUILD)/hte_engine/placed.v

check-scan: $(BUILD)/hte_engine/placed.def $(BUILD)/hte_top/placed.def
	tests/scan/run.sh --level hte_engine --netlist $(BUILD)/hte_engine/placed.v --def $(BUILD)/hte_engine/placed.def
	tests/scan/run.sh --level hte_top --netlist $(BUILD)/hte_top/placed.v --def $(BUILD)/hte_top/placed.def \
	  --block hte_engine=$(BUILD)/hte_engine/placed.v

check-vt: $(BUILD)/hte_engine/placed.def $(BUILD)/hte_top/placed.def
	python3 scripts/check_vt.py $(BUILD)/hte_engine/placed.def
	python3 scripts/check_vt.py $(BUILD)/hte_top/placed.def --block hte_engine=$(BUILD)/hte_engine/placed.def

check-vt-fails:
	@if python3 scripts/check_vt.py tests/cases/check_vt_bad.def; then echo "check_vt.py passed a bad case"; exit 1; fi
	@echo "check_vt.py failed the bad case"

clean-flow:
	rm -rf $(LEVELS:%=$(BUILD)/%)

# Hand-off views of both levels with their read-back checks, and the checks
# seen to fail on broken copies of the views
include flow/handoff.mk

handoff: handoff-views handoff-checks

handoff-fails: handoff-views handoff-broken
