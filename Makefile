SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS  ?= 4
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit
PLATFORM := ihp-sg13g2
export QT_QPA_PLATFORM ?= offscreen
SCRIPTS  := flow/scripts

# LEVELS
# The build folder, RTL, SDC and settings of a level can be overridden on the
# command line for a scratch run (ppm_channel_DIR=build/flow_scratch/...).
ppm_channel_DIR ?= build/ppm_channel
ppm_channel_SDC ?= constraints/ppm_channel_func.sdc
ppm_channel_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ppm_channel.json"))["files"]))')
ppm_channel_CONSTRAINTS = $(ppm_channel_SDC) $(wildcard constraints/ppm_channel_budget.tcl) $(wildcard /opt/signoff/sdc.tcl)

cygnus_ppm_DIR ?= build/cygnus_ppm
cygnus_ppm_SDC ?= constraints/cygnus_ppm_func.sdc
cygnus_ppm_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cygnus_ppm.json"))["files"]))')
cygnus_ppm_CONSTRAINTS = $(cygnus_ppm_SDC) $(wildcard /opt/signoff/sdc.tcl)

# Release 1.2, the 133 MHz grade: the same modules laid out again beside the
# released levels, from the grade's sources (GRADE below).
ppm_channel_133_DIR ?= build/ppm_channel_133
ppm_channel_133_SDC ?= constraints/ppm_channel_133_func.sdc
ppm_channel_133_RTL  = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ppm_channel_133.json"))["files"]))')
ppm_channel_133_CONSTRAINTS = $(ppm_channel_133_SDC) $(wildcard constraints/ppm_channel_budget.tcl) $(wildcard /opt/signoff/sdc.tcl)
ppm_channel_133_SCRIPT_place  = flow/scripts_133/place.tcl
ppm_channel_133_SCRIPT_mirror = flow/scripts_133/mirror.tcl
ppm_channel_133_SCRIPT_cts = flow/scripts_133/cts.tcl

cygnus_ppm_133_DIR ?= build/cygnus_ppm_133
cygnus_ppm_133_SDC ?= constraints/cygnus_ppm_133_func.sdc
cygnus_ppm_133_RTL  = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cygnus_ppm_133.json"))["files"]))')
cygnus_ppm_133_CONSTRAINTS = $(cygnus_ppm_133_SDC) $(wildcard /opt/signoff/sdc.tcl)
cygnus_ppm_133_SCRIPT_pdn = flow/scripts_133/pdn.tcl
cygnus_ppm_133_SCRIPT_place  = flow/scripts_133/place.tcl
cygnus_ppm_133_SCRIPT_mirror = flow/scripts_133/mirror.tcl
cygnus_ppm_133_SCRIPT_cts = flow/scripts_133/cts.tcl
cygnus_ppm_133_SCRIPT_eco = flow/scripts_133/eco.tcl

# Release 1.3, the 133 MHz grade at lower power: release 1.2's sources with
# its own clock gates and SRAM read enables (LOWPOWER below), release 1.2's
# synthesis and placement settings, and from the clock tree on a flow of its
# own.
ppm_channel_133lp_DIR ?= build/ppm_channel_133lp
ppm_channel_133lp_SDC ?= constraints/ppm_channel_133lp_func.sdc
ppm_channel_133lp_RTL  = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ppm_channel_133lp.json"))["files"]))')
ppm_channel_133lp_CONSTRAINTS = $(ppm_channel_133lp_SDC) $(wildcard constraints/ppm_channel_budget.tcl) $(wildcard /opt/signoff/sdc.tcl)
ppm_channel_133lp_SCRIPT_place  = flow/scripts_133/place.tcl
ppm_channel_133lp_SCRIPT_mirror = flow/scripts_133/mirror.tcl
ppm_channel_133lp_SCRIPT_cts = flow/scripts_133lp/cts.tcl
ppm_channel_133lp_SCRIPT_eco = flow/scripts_133lp/eco.tcl

cygnus_ppm_133lp_DIR ?= build/cygnus_ppm_133lp
cygnus_ppm_133lp_SDC ?= constraints/cygnus_ppm_133lp_func.sdc
cygnus_ppm_133lp_RTL  = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cygnus_ppm_133lp.json"))["files"]))')
cygnus_ppm_133lp_CONSTRAINTS = $(cygnus_ppm_133lp_SDC) $(wildcard /opt/signoff/sdc.tcl)
cygnus_ppm_133lp_SCRIPT_pdn = flow/scripts_133/pdn.tcl
cygnus_ppm_133lp_SCRIPT_place  = flow/scripts_133/place.tcl
cygnus_ppm_133lp_SCRIPT_mirror = flow/scripts_133/mirror.tcl
cygnus_ppm_133lp_SCRIPT_cts = flow/scripts_133lp/cts.tcl
cygnus_ppm_133lp_SCRIPT_eco = flow/scripts_133lp/eco.tcl

# Release 1.4, the repair of release 1.3: release 1.3's sources with the
# repair's patch (REPAIR below), and release 1.3's settings and stages but for
# the top's scan stitching, which takes the partition's chain lengths from the
# partition being assembled.
ppm_channel_133fix_DIR ?= build/ppm_channel_133fix
ppm_channel_133fix_SDC ?= constraints/ppm_channel_133fix_func.sdc
ppm_channel_133fix_RTL  = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ppm_channel_133fix.json"))["files"]))')
ppm_channel_133fix_CONSTRAINTS = $(ppm_channel_133fix_SDC) $(wildcard constraints/ppm_channel_budget.tcl) $(wildcard /opt/signoff/sdc.tcl)
ppm_channel_133fix_SCRIPT_place  = flow/scripts_133fix/place.tcl
ppm_channel_133fix_SCRIPT_mirror = flow/scripts_133/mirror.tcl
ppm_channel_133fix_SCRIPT_cts   = flow/scripts_133fix/cts.tcl
ppm_channel_133fix_SCRIPT_grt   = flow/scripts_133fix/grt.tcl
ppm_channel_133fix_SCRIPT_eco   = flow/scripts_133fix/eco_partition.tcl
ppm_channel_133fix_ECO_SOURCES  = flow/scripts_133fix/wires.tcl

cygnus_ppm_133fix_DIR ?= build/cygnus_ppm_133fix
cygnus_ppm_133fix_SDC ?= constraints/cygnus_ppm_133fix_func.sdc
cygnus_ppm_133fix_RTL  = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cygnus_ppm_133fix.json"))["files"]))')
cygnus_ppm_133fix_CONSTRAINTS = $(cygnus_ppm_133fix_SDC) $(wildcard /opt/signoff/sdc.tcl)
cygnus_ppm_133fix_SCRIPT_pdn = flow/scripts_133/pdn.tcl
cygnus_ppm_133fix_SCRIPT_gpl  = flow/scripts_133fix/gpl.tcl
cygnus_ppm_133fix_SCRIPT_scan = flow/scripts_133fix/scan.tcl
cygnus_ppm_133fix_SCRIPT_place  = flow/scripts_133fix/place.tcl
cygnus_ppm_133fix_SCRIPT_mirror = flow/scripts_133/mirror.tcl
cygnus_ppm_133fix_SCRIPT_cts   = flow/scripts_133fix/cts.tcl
cygnus_ppm_133fix_SCRIPT_grt   = flow/scripts_133fix/grt.tcl
cygnus_ppm_133fix_SCRIPT_eco   = flow/scripts_133fix/eco.tcl

# The top is floorplanned from the routed partition's abstract. CI can write
# it from the placed partition instead (ABSTRACT_STAGE=6_place), which is
# quicker and good enough for the early checks.
# $(1) partition build name
abstract_dir   = $($(1)_DIR)/abstract
abstract_files = $(addprefix $(call abstract_dir,$(1))/,ppm_channel.lef ppm_channel_slow.lib ppm_channel_typ.lib ppm_channel_fast.lib)
ABSTRACT_DIR   = $(call abstract_dir,ppm_channel)
ABSTRACT       = $(call abstract_files,ppm_channel)
ABSTRACT_STAGE ?= final

# The top's flow times the partition against its budgets: the slow view
# carries the setup side of each pin's budget, the fast view the hold side.
# $(1) partition build name
budget_views   = $(addprefix $(call abstract_dir,$(1))/,ppm_channel_slow_budget.lib ppm_channel_fast_budget.lib)
BUDGET_VIEWS   = $(call budget_views,ppm_channel)
sdc_period      = $(shell sed -n 's/^create_clock .*-period \([0-9.]*\) .*/\1/p' $(1))
sdc_uncertainty = $(shell sed -n 's/^set_clock_uncertainty -setup \([0-9.]*\) .*/\1/p' $(1))

# KIT VIEWS FOR THE STREAM
KIT       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes: its scripts, its section
# of the level's settings, the previous stage's output and the constraints it
# reads. Contents and file names count, not folders, so a scratch folder with
# copied stamps restarts where its inputs differ. The stamp file is rewritten
# only when the hash differs, so its date moves only with content.
# $(1) stamp, $(2) input files, $(3) settings file, $(4) settings sections
define write_stamp
	@mkdir -p $(dir $(1)) $(dir $(1))../logs $(dir $(1))../reports
	@{ for file in $(2); do sha256sum < $$file; done; echo "$(notdir $(2))"; \
	   awk -v want=" $(4) " '/^# [A-Z ]+$$/ { section = substr($$0, 3) } \
	     index(want, " " section " ")' $(3); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(1) changed"; fi
endef

FORCE:
.PHONY: FORCE

# STAGES
# $(1) level as built and signed off, $(2) its module, $(3) the partition
# build whose abstract a top reads. A level's stage scripts are the flow's
# own unless it names another ($(1)_SCRIPT_STAGE).
define LEVEL_RULES
$(1)_ABSTRACT_DIR = $$(call abstract_dir,$$(or $(3),$(1)))
$$(foreach stage,floorplan pins macros pdn gpl scan place report cts grt route eco final,\
  $$(eval $(1)_SCRIPT_$$(stage) ?= $$(SCRIPTS)/$$(stage).tcl))
$(1)_SETTINGS ?= flow/$(1)/settings.tcl
$(1)_ORFS     := $$($(1)_DIR)/orfs/results/$(PLATFORM)/$(2)/base
$(1)_ENV       = LEVEL=$(2) BUILD_DIR=$$($(1)_DIR) SETTINGS=$$($(1)_SETTINGS) SDC_FILE=$$($(1)_SDC) \
                 ABSTRACT_DIR=$$($(1)_ABSTRACT_DIR)
# A top stage that times paths reads the partition's Liberty, so its stamp
# covers the abstract.
$(1)_TIMING_VIEWS = $$(if $(3),$$(call abstract_files,$(3)) $$(call budget_views,$(3)))
$(1)_MACROS   := $$(shell sed -n 's/^set macro_masters {\(.*\)}.*/\1/p' $$($(1)_SETTINGS))
$(1)_BLOCKS   := $$(shell sed -n 's/^set block_masters {\(.*\)}.*/\1/p' $$($(1)_SETTINGS))
$(1)_LEFS      = $$(PLATFORM_DIR)/lef/sg13g2_tech.lef $$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $$(foreach m,$$($(1)_MACROS),$$(KIT)/sg13g2_sram/lef/$$(m).lef) \
                 $$(foreach b,$$($(1)_BLOCKS),$$($(1)_ABSTRACT_DIR)/$$(b).lef)
# A partition's own GDS comes first, so that it supplies the cells inside it.
$(1)_GDS_IN    = $$(foreach b,$$($(1)_BLOCKS),$$($(3)_DIR)/final.gds) \
                 $$(foreach m,$$($(1)_MACROS),$$(KIT)/sg13g2_sram/gds/$$(m).gds) \
                 $$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

$$($(1)_DIR)/stamps/synth.sha: FORCE
	$$(call write_stamp,$$@,flow/$(1)/config.mk $$($(1)_RTL),$$($(1)_SETTINGS),SYNTHESIS)

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/synth.sha
	rm -rf $$($(1)_DIR)/orfs
	mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(abspath flow/$(1)/config.mk) \
	  WORK_HOME=$$(abspath $$($(1)_DIR)/orfs) PROJECT_ROOT=$$(CURDIR) NUM_CORES=$$(THREADS) \
	  PPM_RTL_FILES="$$($(1)_RTL)" PPM_SYNTH_SDC=$$(abspath $$($(1)_SDC)) \
	  $$(abspath $$($(1)_ORFS))/1_2_yosys.v > $$($(1)_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -40 $$($(1)_DIR)/logs/1_synth.log; exit 1; }
	cp $$($(1)_ORFS)/1_2_yosys.v $$@

# The top's count links the partition's abstract.
$$($(1)_DIR)/reports/synth_cells.rpt: $$($(1)_DIR)/1_synth.v $$(if $(3),$$(call abstract_files,$(3)))
	$$($(1)_ENV) $$(OPENROAD) $$(SCRIPTS)/synth_report.tcl 2>&1 | tee $$($(1)_DIR)/logs/1_synth_report.log

$$($(1)_DIR)/stamps/floorplan.sha: $$($(1)_DIR)/1_synth.v $$($(1)_TIMING_VIEWS) FORCE
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) $$(SCRIPTS)/setup.tcl $$($(1)_SCRIPT_floorplan) $$($(1)_SCRIPT_pins),$$($(1)_SETTINGS),VIEWS FLOORPLAN PINS)

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan.sha
	$$($(1)_ENV) $$(OPENROAD) $$($(1)_SCRIPT_floorplan) 2>&1 | tee $$($(1)_DIR)/logs/2_floorplan.log

$$($(1)_DIR)/stamps/macros.sha: $$($(1)_DIR)/2_floorplan.odb FORCE
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) $$(SCRIPTS)/setup.tcl $$($(1)_SCRIPT_macros),$$($(1)_SETTINGS),VIEWS MACROS)

$$($(1)_DIR)/3_macros.odb: $$($(1)_DIR)/stamps/macros.sha
	$$($(1)_ENV) $$(OPENROAD) $$($(1)_SCRIPT_macros) 2>&1 | tee $$($(1)_DIR)/logs/3_macros.log

$$($(1)_DIR)/stamps/pdn.sha: $$($(1)_DIR)/3_macros.odb FORCE
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) $$(SCRIPTS)/setup.tcl $$($(1)_SCRIPT_pdn),$$($(1)_SETTINGS),VIEWS POWER)

$$($(1)_DIR)/4_pdn.odb: $$($(1)_DIR)/stamps/pdn.sha
	$$($(1)_ENV) $$(OPENROAD) $$($(1)_SCRIPT_pdn) 2>&1 | tee $$($(1)_DIR)/logs/4_pdn.log

$$($(1)_DIR)/stamps/gpl.sha: $$($(1)_DIR)/4_pdn.odb FORCE
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) $$($(1)_CONSTRAINTS) $$($(1)_TIMING_VIEWS) $$(SCRIPTS)/setup.tcl $$($(1)_SCRIPT_gpl) $$($(1)_SCRIPT_scan),$$($(1)_SETTINGS),VIEWS GLOBAL PLACEMENT SCAN)

$$($(1)_DIR)/5_gpl.odb: $$($(1)_DIR)/stamps/gpl.sha
	$$($(1)_ENV) $$(OPENROAD) $$($(1)_SCRIPT_gpl) 2>&1 | tee $$($(1)_DIR)/logs/5_gpl.log

$$($(1)_DIR)/stamps/place.sha: $$($(1)_DIR)/5_gpl.odb FORCE
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) $$($(1)_CONSTRAINTS) $$($(1)_TIMING_VIEWS) $$(SCRIPTS)/setup.tcl $$($(1)_SCRIPT_place) $$($(1)_SCRIPT_mirror),$$($(1)_SETTINGS),VIEWS PLACEMENT REPAIR)

# A level that names a mirror script runs the mirroring pass in a second
# session, on the database that its placement script saved.
$$($(1)_DIR)/6_place.odb: $$($(1)_DIR)/stamps/place.sha
	$$($(1)_ENV) $$(OPENROAD) $$($(1)_SCRIPT_place) 2>&1 | tee $$($(1)_DIR)/logs/6_place.log
	$$(if $$($(1)_SCRIPT_mirror),$$($(1)_ENV) $$(OPENROAD) $$($(1)_SCRIPT_mirror) 2>&1 | tee $$($(1)_DIR)/logs/6_mirror.log)

$$($(1)_DIR)/stamps/report.sha: $$($(1)_DIR)/6_place.odb FORCE
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) $$($(1)_CONSTRAINTS) $$($(1)_TIMING_VIEWS) $$(SCRIPTS)/setup.tcl $$($(1)_SCRIPT_report),$$($(1)_SETTINGS),VIEWS REPORT)

$$($(1)_DIR)/reports/6_place.rpt: $$($(1)_DIR)/stamps/report.sha
	$$($(1)_ENV) $$(OPENROAD) $$($(1)_SCRIPT_report) 2>&1 | tee $$($(1)_DIR)/logs/6_report.log

$$($(1)_DIR)/stamps/cts.sha: $$($(1)_DIR)/6_place.odb FORCE
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) $$($(1)_CONSTRAINTS) $$($(1)_TIMING_VIEWS) $$(SCRIPTS)/setup.tcl $$($(1)_SCRIPT_cts),$$($(1)_SETTINGS),VIEWS PLACEMENT REPAIR CLOCK TREE)

$$($(1)_DIR)/7_cts.odb: $$($(1)_DIR)/stamps/cts.sha
	$$($(1)_ENV) $$(OPENROAD) $$($(1)_SCRIPT_cts) 2>&1 | tee $$($(1)_DIR)/logs/7_cts.log

$$($(1)_DIR)/stamps/grt.sha: $$($(1)_DIR)/7_cts.odb FORCE
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) $$($(1)_CONSTRAINTS) $$($(1)_TIMING_VIEWS) $$(SCRIPTS)/setup.tcl $$($(1)_SCRIPT_grt),$$($(1)_SETTINGS),VIEWS PLACEMENT REPAIR CLOCK TREE GLOBAL ROUTE)

$$($(1)_DIR)/8_grt.odb: $$($(1)_DIR)/stamps/grt.sha
	$$($(1)_ENV) $$(OPENROAD) $$($(1)_SCRIPT_grt) 2>&1 | tee $$($(1)_DIR)/logs/8_grt.log

$$($(1)_DIR)/stamps/route.sha: $$($(1)_DIR)/8_grt.odb FORCE
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) $$($(1)_CONSTRAINTS) $$($(1)_TIMING_VIEWS) $$(SCRIPTS)/setup.tcl $$($(1)_SCRIPT_route),$$($(1)_SETTINGS),VIEWS GLOBAL ROUTE DETAILED ROUTE)

$$($(1)_DIR)/9_route.odb: $$($(1)_DIR)/stamps/route.sha
	$$($(1)_ENV) $$(OPENROAD) $$($(1)_SCRIPT_route) 2>&1 | tee $$($(1)_DIR)/logs/9_route.log

# ECO
# Sign-off extracts the routed database, and the ECO stage repairs what its
# parasitics show. With nothing to repair, it saves the database unchanged.
$$($(1)_DIR)/stamps/eco_parasitics.sha: $$($(1)_DIR)/9_route.odb FORCE
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) signoff/$(1).toml,$$($(1)_SETTINGS),VIEWS)

$$($(1)_DIR)/eco/parasitics/slow_1p08V_125C.spef: $$($(1)_DIR)/stamps/eco_parasitics.sha
	signoff run signoff/$(1).toml -j $$(THREADS) --only parasitics -D build=$$($(1)_DIR) -D layout=9_route \
	  $$(if $(3),-D channel_build=$$($(3)_DIR) -D channel_views=$$($(1)_ABSTRACT_DIR)) \
	  --out $$($(1)_DIR)/eco \
	  2>&1 | tee $$($(1)_DIR)/logs/10_eco_parasitics.log
	grep -q '^PASS  parasitics' $$($(1)_DIR)/logs/10_eco_parasitics.log

$$($(1)_DIR)/stamps/eco.sha: $$($(1)_DIR)/9_route.odb $$($(1)_DIR)/eco/parasitics/slow_1p08V_125C.spef FORCE
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) $$($(1)_DIR)/eco/parasitics/fast_1p32V_m40C.spef $$($(1)_CONSTRAINTS) $$($(1)_TIMING_VIEWS) $$(SCRIPTS)/setup.tcl $$($(1)_SCRIPT_eco) $$($(1)_ECO_SOURCES),$$($(1)_SETTINGS),VIEWS DETAILED ROUTE ECO)

$$($(1)_DIR)/10_eco.odb: $$($(1)_DIR)/stamps/eco.sha
	$$($(1)_ENV) ECO_PARASITICS=$$($(1)_DIR)/eco/parasitics $$(OPENROAD) $$($(1)_SCRIPT_eco) 2>&1 | tee $$($(1)_DIR)/logs/10_eco.log

$$($(1)_DIR)/stamps/final.sha: $$($(1)_DIR)/10_eco.odb FORCE
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) $$($(1)_CONSTRAINTS) $$($(1)_TIMING_VIEWS) $$(SCRIPTS)/setup.tcl $$($(1)_SCRIPT_final),$$($(1)_SETTINGS),VIEWS FILL REPORT)

# Fill, the final database, netlist, DEF and parasitics, and the pictures.
$$($(1)_DIR)/final.odb: $$($(1)_DIR)/stamps/final.sha
	$$($(1)_ENV) $$(OPENROAD) $$($(1)_SCRIPT_final) 2>&1 | tee $$($(1)_DIR)/logs/10_final.log

$$($(1)_DIR)/stamps/gds.sha: $$($(1)_DIR)/final.odb $$($(1)_GDS_IN) FORCE
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) $$($(1)_DIR)/final.def $$($(1)_LEFS) $$(SCRIPTS)/stream.py,$$($(1)_SETTINGS),VIEWS)

$$($(1)_DIR)/final.gds: $$($(1)_DIR)/stamps/gds.sha
	klayout -b -r $$(SCRIPTS)/stream.py -rd design=$(2) -rd def_file=$$($(1)_DIR)/final.def \
	  -rd lef_files="$$($(1)_LEFS)" -rd gds_files="$$($(1)_GDS_IN)" -rd out_file=$$(@:.gds=_partial.gds) \
	  2>&1 | tee $$($(1)_DIR)/logs/11_stream.log
	mv $$(@:.gds=_partial.gds) $$@

.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1)
cts-$(1):   $$($(1)_DIR)/7_cts.odb
	@cat $$($(1)_DIR)/reports/7_cts.rpt
grt-$(1):   $$($(1)_DIR)/8_grt.odb
	@cat $$($(1)_DIR)/reports/8_grt.rpt
route-$(1): $$($(1)_DIR)/9_route.odb
	@cat $$($(1)_DIR)/reports/9_route.rpt
eco-$(1):   $$($(1)_DIR)/10_eco.odb
	@cat $$($(1)_DIR)/reports/10_eco.rpt
final-$(1): $$($(1)_DIR)/final.odb
	@grep -B1 -A20 '^SUMMARY' $$($(1)_DIR)/reports/final.rpt | head -20
gds-$(1):   $$($(1)_DIR)/final.gds

.PHONY: synth-$(1) floorplan-$(1) macros-$(1) pdn-$(1) gpl-$(1) place-$(1) clean-$(1)
synth-$(1):     $$($(1)_DIR)/reports/synth_cells.rpt
	@cat $$<
floorplan-$(1): $$($(1)_DIR)/2_floorplan.odb
macros-$(1):    $$($(1)_DIR)/3_macros.odb
pdn-$(1):       $$($(1)_DIR)/4_pdn.odb
gpl-$(1):       $$($(1)_DIR)/5_gpl.odb
place-$(1):     $$($(1)_DIR)/reports/6_place.rpt
	@grep -A12 '^SUMMARY' $$<
clean-$(1):
	rm -rf $$($(1)_DIR)
endef

$(eval $(call LEVEL_RULES,ppm_channel,ppm_channel,))
$(eval $(call LEVEL_RULES,cygnus_ppm,cygnus_ppm,ppm_channel))
$(eval $(call LEVEL_RULES,ppm_channel_133,ppm_channel,))
$(eval $(call LEVEL_RULES,cygnus_ppm_133,cygnus_ppm,ppm_channel_133))
$(eval $(call LEVEL_RULES,ppm_channel_133lp,ppm_channel,))
$(eval $(call LEVEL_RULES,cygnus_ppm_133lp,cygnus_ppm,ppm_channel_133lp))
$(eval $(call LEVEL_RULES,ppm_channel_133fix,ppm_channel,))
$(eval $(call LEVEL_RULES,cygnus_ppm_133fix,cygnus_ppm,ppm_channel_133fix))
# The repair's stages share the setup repair of flow/scripts_133fix/repair.tcl.
$(foreach level,ppm_channel_133fix cygnus_ppm_133fix,$(foreach stage,place cts grt,\
  $(eval $($(level)_DIR)/stamps/$(stage).sha: flow/scripts_133fix/repair.tcl)))

# PARTITION ABSTRACT
# One session for each corner, so that no view takes another corner's delays.
# $(1) partition build name, $(2) the top whose setup uncertainty the budget
# views give back
define ABSTRACT_RULES
$$($(1)_DIR)/stamps/abstract.sha: $$($(1)_DIR)/$$(ABSTRACT_STAGE).odb FORCE
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) $$($(1)_CONSTRAINTS) $$(SCRIPTS)/setup.tcl $$(SCRIPTS)/abstract.tcl,$$($(1)_SETTINGS),VIEWS ABSTRACT)

$$(call abstract_files,$(1)) &: $$($(1)_DIR)/stamps/abstract.sha
	mkdir -p $$(call abstract_dir,$(1))
	for corner in slow typ fast; do \
	  $$($(1)_ENV) CORNER=$$$$corner STAGE=$$(ABSTRACT_STAGE) $$(OPENROAD) $$(SCRIPTS)/abstract.tcl 2>&1 \
	    | tee $$($(1)_DIR)/logs/12_abstract_$$$$corner.log; \
	done

$$(call abstract_dir,$(1))/ppm_channel_slow_budget.lib: $$(call abstract_dir,$(1))/ppm_channel_slow.lib constraints/ppm_channel_budget.tcl \
    $$($(2)_SDC) $$(SCRIPTS)/budget_view.tcl
	tclsh $$(SCRIPTS)/budget_view.tcl $$< constraints/ppm_channel_budget.tcl $$(call sdc_period,$$($(1)_SDC)) \
	  $$(call sdc_uncertainty,$$($(2)_SDC)) max $$@

$$(call abstract_dir,$(1))/ppm_channel_fast_budget.lib: $$(call abstract_dir,$(1))/ppm_channel_fast.lib constraints/ppm_channel_budget.tcl \
    $$($(2)_SDC) $$(SCRIPTS)/budget_view.tcl
	tclsh $$(SCRIPTS)/budget_view.tcl $$< constraints/ppm_channel_budget.tcl $$(call sdc_period,$$($(1)_SDC)) \
	  $$(call sdc_uncertainty,$$($(2)_SDC)) min $$@

.PHONY: abstract-$(1)
abstract-$(1): $$(call abstract_files,$(1)) $$(call budget_views,$(1))
endef

$(eval $(call ABSTRACT_RULES,ppm_channel,cygnus_ppm))
$(eval $(call ABSTRACT_RULES,ppm_channel_133,cygnus_ppm_133))
$(eval $(call ABSTRACT_RULES,ppm_channel_133lp,cygnus_ppm_133lp))
$(eval $(call ABSTRACT_RULES,ppm_channel_133fix,cygnus_ppm_133fix))

# PARTITION SCAN CHAINS OF RELEASE 1.4
# The registers on each chain of the partition, traced in the database that
# its abstract is written from. The top's scan stitching reads them.
SCAN_CHAINS_133FIX = $(call abstract_dir,ppm_channel_133fix)/ppm_channel_scan.tcl

$(SCAN_CHAINS_133FIX): $(ppm_channel_133fix_DIR)/stamps/abstract.sha scripts/scan_partition_report.tcl
	mkdir -p $(dir $@)
	SCAN_PARTITION_DB=$(ppm_channel_133fix_DIR)/$(ABSTRACT_STAGE).odb SCAN_PARTITION_OUT=$@ \
	  $(OPENROAD) scripts/scan_partition_report.tcl 2>&1 | tee $(ppm_channel_133fix_DIR)/logs/12_abstract_scan.log

abstract-ppm_channel_133fix: $(SCAN_CHAINS_133FIX)
cygnus_ppm_133fix_ENV += SCAN_PARTITION_CHAINS=$(SCAN_CHAINS_133FIX)
$(cygnus_ppm_133fix_DIR)/stamps/gpl.sha: $(SCAN_CHAINS_133FIX)

# PARTITION ANTENNA VIEW
# The partition's abstract with the antenna areas of each signal pin, from the
# final database and the cells' own LEFs. The top's ECO and its sign-off read
# it; it differs from the abstract by its antenna lines only.
ANTENNA_LEF_DIR = $(ppm_channel_DIR)/abstract_antenna
ANTENNA_LEF     = $(ANTENNA_LEF_DIR)/ppm_channel.lef

$(ANTENNA_LEF): $(ppm_channel_DIR)/final.odb $(ABSTRACT_DIR)/ppm_channel.lef $(ppm_channel_LEFS) scripts/antenna_lef.tcl
	mkdir -p $(ANTENNA_LEF_DIR)
	ANTENNA_DB=$< ANTENNA_LEF=$(ABSTRACT_DIR)/ppm_channel.lef ANTENNA_OUT=$@ ANTENNA_CELL_LEFS="$(ppm_channel_LEFS)" \
	  $(OPENROAD) scripts/antenna_lef.tcl 2>&1 | tee $(ppm_channel_DIR)/logs/12_abstract_antenna.log

.PHONY: abstract-antenna-ppm_channel
abstract-antenna-ppm_channel: $(ANTENNA_LEF)

# RELEASE 1.1 ECO
# Release 1.0's RTL, model, bench and flow stay as released, so the rules above
# rebuild its databases exactly. The trigger holdoff is a patch applied to a
# copy of the sources and an ECO on the released top's final database, with
# the partition as released.
ECO_DIR   = build/cygnus_ppm_eco
ECO_SRC   = $(ECO_DIR)/src
ECO_PATCH = eco/holdoff.patch
ECO_RTL   = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cygnus_ppm_eco.json"))["files"]))')
ECO_ENV   = LEVEL=cygnus_ppm BUILD_DIR=$(ECO_DIR) SETTINGS=$(cygnus_ppm_SETTINGS) SDC_FILE=$(cygnus_ppm_SDC) \
            ABSTRACT_DIR=$(ABSTRACT_DIR)
ECO_SIGNOFF = signoff run signoff/cygnus_ppm_eco.toml -j $(THREADS) -D channel_build=$(ppm_channel_DIR) \
              -D channel_views=$(ABSTRACT_DIR) -D channel_lef=$(ANTENNA_LEF) -D released=$(cygnus_ppm_DIR)

$(ECO_DIR)/stamps/src.sha: FORCE
	$(call write_stamp,$@,$(ECO_PATCH) $(sort $(wildcard rtl/*.v tb/*.sv tb/*.v model/*.sv)),/dev/null,)

$(ECO_SRC)/applied: $(ECO_DIR)/stamps/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# The patched RTL goes through the top's own synthesis in a folder of its own.
.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory cygnus_ppm_DIR=$(ECO_DIR)/synth cygnus_ppm_RTL="$(ECO_RTL)" $(ECO_DIR)/synth/1_synth.v

# The new logic alone, mapped as the top's synthesis maps; its cell count
# bounds the cells that the ECO may add.
$(ECO_DIR)/stamps/logic.sha: FORCE
	$(call write_stamp,$@,eco/holdoff_logic.v eco/synth_logic.tcl rtl/ppm_clock_gate.v,/dev/null,)

$(ECO_DIR)/patch/holdoff_logic.json: $(ECO_DIR)/stamps/logic.sha
	mkdir -p $(ECO_DIR)/patch
	TMPDIR=/tmp ECO_PATCH_DIR=$(ECO_DIR)/patch yosys -q -l $(ECO_DIR)/logs/0_logic.log -c eco/synth_logic.tcl
	grep -A3 'cells$$' $(ECO_DIR)/patch/holdoff_logic_cells.rpt | head -1

# ECO stage: the new logic placed and routed into the released final database
$(ECO_DIR)/stamps/patch.sha: $(ECO_DIR)/patch/holdoff_logic.json $(cygnus_ppm_DIR)/final.odb $(ANTENNA_LEF) FORCE
	$(call write_stamp,$@,$(filter-out FORCE,$^) $(cygnus_ppm_CONSTRAINTS) $(cygnus_ppm_TIMING_VIEWS) \
	  $(SCRIPTS)/setup.tcl eco/eco_patch.tcl eco/pdn_repair.tcl,$(cygnus_ppm_SETTINGS),VIEWS SCAN GLOBAL ROUTE DETAILED ROUTE FILL)

$(ECO_DIR)/9_eco_patch.odb: $(ECO_DIR)/stamps/patch.sha
	$(ECO_ENV) ECO_START=$(cygnus_ppm_DIR)/final.odb ECO_PATCH_DIR=$(ECO_DIR)/patch PARTITION_ANTENNA_LEF=$(ANTENNA_LEF) \
	  $(OPENROAD) eco/eco_patch.tcl 2>&1 | tee $(ECO_DIR)/logs/9_eco_patch.log

# Repair of what sign-off's extraction of the patched database shows
$(ECO_DIR)/stamps/eco_parasitics.sha: $(ECO_DIR)/9_eco_patch.odb eco-synth FORCE
	$(call write_stamp,$@,$(ECO_DIR)/9_eco_patch.odb signoff/cygnus_ppm_eco.toml,$(cygnus_ppm_SETTINGS),VIEWS)

$(ECO_DIR)/eco/parasitics/slow_1p08V_125C.spef: $(ECO_DIR)/stamps/eco_parasitics.sha
	$(ECO_SIGNOFF) --only parasitics -D layout=9_eco_patch --out $(ECO_DIR)/eco 2>&1 | tee $(ECO_DIR)/logs/10_eco_parasitics.log
	grep -q '^PASS  parasitics' $(ECO_DIR)/logs/10_eco_parasitics.log

$(ECO_DIR)/stamps/eco.sha: $(ECO_DIR)/9_eco_patch.odb $(ECO_DIR)/eco/parasitics/slow_1p08V_125C.spef FORCE
	$(call write_stamp,$@,$(filter-out FORCE,$^) $(ECO_DIR)/eco/parasitics/fast_1p32V_m40C.spef $(cygnus_ppm_CONSTRAINTS) \
	  $(cygnus_ppm_TIMING_VIEWS) $(SCRIPTS)/setup.tcl eco/eco_repair.tcl,$(cygnus_ppm_SETTINGS),VIEWS DETAILED ROUTE ECO)

$(ECO_DIR)/10_eco.odb: $(ECO_DIR)/stamps/eco.sha
	$(ECO_ENV) ECO_PARASITICS=$(ECO_DIR)/eco/parasitics $(OPENROAD) eco/eco_repair.tcl 2>&1 | tee $(ECO_DIR)/logs/10_eco.log

# Fill, final views and GDS, by the released flow's own final stage and stream
$(ECO_DIR)/stamps/final.sha: $(ECO_DIR)/10_eco.odb FORCE
	$(call write_stamp,$@,$(filter-out FORCE,$^) $(cygnus_ppm_CONSTRAINTS) $(cygnus_ppm_TIMING_VIEWS) \
	  $(SCRIPTS)/setup.tcl $(SCRIPTS)/final.tcl,$(cygnus_ppm_SETTINGS),VIEWS FILL REPORT)

$(ECO_DIR)/final.odb: $(ECO_DIR)/stamps/final.sha
	$(ECO_ENV) $(OPENROAD) $(SCRIPTS)/final.tcl 2>&1 | tee $(ECO_DIR)/logs/10_final.log

$(ECO_DIR)/stamps/gds.sha: $(ECO_DIR)/final.odb $(cygnus_ppm_GDS_IN) FORCE
	$(call write_stamp,$@,$(filter-out FORCE,$^) $(ECO_DIR)/final.def $(cygnus_ppm_LEFS) $(SCRIPTS)/stream.py,$(cygnus_ppm_SETTINGS),VIEWS)

$(ECO_DIR)/final.gds: $(ECO_DIR)/stamps/gds.sha
	klayout -b -r $(SCRIPTS)/stream.py -rd design=cygnus_ppm -rd def_file=$(ECO_DIR)/final.def \
	  -rd lef_files="$(cygnus_ppm_LEFS)" -rd gds_files="$(cygnus_ppm_GDS_IN)" -rd out_file=$(@:.gds=_partial.gds) \
	  2>&1 | tee $(ECO_DIR)/logs/11_stream.log
	mv $(@:.gds=_partial.gds) $@

# The picture of the ECO region in the run record
$(ECO_DIR)/eco_region.png: $(ECO_DIR)/final.odb eco/picture.tcl
	ECO_DIR=$(ECO_DIR) $(OPENROAD) eco/picture.tcl 2>&1 | tee $(ECO_DIR)/logs/12_picture.log

.PHONY: eco eco-patch eco-picture
eco-picture: $(ECO_DIR)/eco_region.png
eco-patch: $(ECO_DIR)/9_eco_patch.odb
	@cat $(ECO_DIR)/reports/9_eco_patch.rpt
eco: eco-synth $(ECO_DIR)/final.gds
	@grep -B1 -A20 '^SUMMARY' $(ECO_DIR)/reports/final.rpt | head -20

# RELEASE 1.2 SOURCES
# The 133 MHz grade is release 1.1's function: the released sources with the
# holdoff patch, then the grade's own patch, in a copy under build/. Its
# levels are built by the rules above under their own names.
GRADE_DIR   = build/grade133
GRADE_SRC   = $(GRADE_DIR)/src
GRADE_PATCH = grade133/rtl.patch

$(GRADE_DIR)/stamps/src.sha: FORCE
	$(call write_stamp,$@,$(ECO_PATCH) $(GRADE_PATCH) $(sort $(wildcard rtl/*.v tb/*.sv tb/*.v model/*.sv)),/dev/null,)

$(GRADE_SRC)/applied: $(GRADE_DIR)/stamps/src.sha
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb model $(GRADE_SRC)/
	patch -p1 -s -d $(GRADE_SRC) < $(ECO_PATCH)
	patch -p1 -s -d $(GRADE_SRC) < $(GRADE_PATCH)
	touch $@

$(ppm_channel_133_DIR)/stamps/synth.sha $(cygnus_ppm_133_DIR)/stamps/synth.sha: $(GRADE_SRC)/applied

# RELEASE 1.3 SOURCES
# Release 1.2's sources with the clock gates and SRAM read enables of
# release 1.3, a patch applied to a copy of the grade's sources.
LOWPOWER_DIR   = build/grade133lp
LOWPOWER_SRC   = $(LOWPOWER_DIR)/src
LOWPOWER_PATCH = grade133lp/rtl.patch

$(LOWPOWER_DIR)/stamps/src.sha: FORCE
	$(call write_stamp,$@,$(ECO_PATCH) $(GRADE_PATCH) $(LOWPOWER_PATCH) $(sort $(wildcard rtl/*.v tb/*.sv tb/*.v model/*.sv)),/dev/null,)

$(LOWPOWER_SRC)/applied: $(LOWPOWER_DIR)/stamps/src.sha $(GRADE_SRC)/applied
	rm -rf $(LOWPOWER_SRC)
	mkdir -p $(LOWPOWER_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/model $(LOWPOWER_SRC)/
	patch -p1 -s -d $(LOWPOWER_SRC) < $(LOWPOWER_PATCH)
	touch $@

$(ppm_channel_133lp_DIR)/stamps/synth.sha $(cygnus_ppm_133lp_DIR)/stamps/synth.sha: $(LOWPOWER_SRC)/applied

# Release 1.3's diff against release 1.2's sources, for review
.PHONY: lowpower-src lowpower-diff
lowpower-src: $(LOWPOWER_SRC)/applied
lowpower-diff: $(GRADE_SRC)/applied $(LOWPOWER_SRC)/applied
	diff -ru $(GRADE_SRC)/rtl $(LOWPOWER_SRC)/rtl || true

# RELEASE 1.4 SOURCES
# Release 1.3's sources with the repair's RTL, bench and model changes, a
# patch applied to a copy of release 1.3's sources.
REPAIR_DIR   = build/grade133fix
REPAIR_SRC   = $(REPAIR_DIR)/src
REPAIR_PATCH = grade133fix/rtl.patch

$(REPAIR_DIR)/stamps/src.sha: FORCE
	$(call write_stamp,$@,$(ECO_PATCH) $(GRADE_PATCH) $(LOWPOWER_PATCH) $(REPAIR_PATCH) $(sort $(wildcard rtl/*.v tb/*.sv tb/*.v model/*.sv)),/dev/null,)

$(REPAIR_SRC)/applied: $(REPAIR_DIR)/stamps/src.sha $(LOWPOWER_SRC)/applied
	rm -rf $(REPAIR_SRC)
	mkdir -p $(REPAIR_SRC)
	cp -r $(LOWPOWER_SRC)/rtl $(LOWPOWER_SRC)/tb $(LOWPOWER_SRC)/model $(REPAIR_SRC)/
	patch -p1 -s -d $(REPAIR_SRC) < $(REPAIR_PATCH)
	touch $@

$(ppm_channel_133fix_DIR)/stamps/synth.sha $(cygnus_ppm_133fix_DIR)/stamps/synth.sha: $(REPAIR_SRC)/applied

# The repair's diff against release 1.3's sources, for review
.PHONY: repair-src repair-diff
repair-src: $(REPAIR_SRC)/applied
repair-diff: $(LOWPOWER_SRC)/applied $(REPAIR_SRC)/applied
	diff -ruN $(LOWPOWER_SRC) $(REPAIR_SRC) -x applied || true

# The grade's diff against release 1.1's sources, for review
.PHONY: grade-src grade-diff
grade-src: $(GRADE_SRC)/applied
grade-diff: $(ECO_SRC)/applied $(GRADE_SRC)/applied
	diff -ru $(ECO_SRC)/rtl $(GRADE_SRC)/rtl || true

# Release 1.1's patched RTL, synthesized as release 1.1 synthesizes its top,
# in the grade's own folders: the top keeps every register name, so the
# grade top's equiv proves its netlist against this one.
GRADE_REF_SRC   = $(GRADE_DIR)/src_11
GRADE_REF_SYNTH = $(cygnus_ppm_133_DIR)/synth_11
GRADE_REF_RTL   = $(subst $(ECO_SRC)/,$(GRADE_REF_SRC)/,$(ECO_RTL))

$(GRADE_DIR)/stamps/src_11.sha: FORCE
	$(call write_stamp,$@,$(ECO_PATCH) $(sort $(wildcard rtl/*.v tb/*.sv tb/*.v model/*.sv)),/dev/null,)

$(GRADE_REF_SRC)/applied: $(GRADE_DIR)/stamps/src_11.sha
	rm -rf $(GRADE_REF_SRC)
	mkdir -p $(GRADE_REF_SRC)
	cp -r rtl tb model $(GRADE_REF_SRC)/
	patch -p1 -s -d $(GRADE_REF_SRC) < $(ECO_PATCH)
	touch $@

.PHONY: grade-reference-synth
grade-reference-synth: $(GRADE_REF_SRC)/applied
	$(MAKE) --no-print-directory cygnus_ppm_DIR=$(GRADE_REF_SYNTH) cygnus_ppm_RTL="$(GRADE_REF_RTL)" $(GRADE_REF_SYNTH)/1_synth.v

# PARTITION ANTENNA VIEW OF THE GRADE
ANTENNA_LEF_133 = $(ppm_channel_133_DIR)/abstract_antenna/ppm_channel.lef

$(ANTENNA_LEF_133): $(ppm_channel_133_DIR)/final.odb $(call abstract_dir,ppm_channel_133)/ppm_channel.lef $(ppm_channel_133_LEFS) scripts/antenna_lef.tcl
	mkdir -p $(dir $@)
	ANTENNA_DB=$< ANTENNA_LEF=$(call abstract_dir,ppm_channel_133)/ppm_channel.lef ANTENNA_OUT=$@ ANTENNA_CELL_LEFS="$(ppm_channel_133_LEFS)" \
	  $(OPENROAD) scripts/antenna_lef.tcl 2>&1 | tee $(ppm_channel_133_DIR)/logs/12_abstract_antenna.log

.PHONY: abstract-antenna-ppm_channel_133
abstract-antenna-ppm_channel_133: $(ANTENNA_LEF_133)

# PARTITION ANTENNA VIEW OF RELEASE 1.3
ANTENNA_LEF_133LP = $(ppm_channel_133lp_DIR)/abstract_antenna/ppm_channel.lef

$(ANTENNA_LEF_133LP): $(ppm_channel_133lp_DIR)/final.odb $(call abstract_dir,ppm_channel_133lp)/ppm_channel.lef $(ppm_channel_133lp_LEFS) scripts/antenna_lef.tcl
	mkdir -p $(dir $@)
	ANTENNA_DB=$< ANTENNA_LEF=$(call abstract_dir,ppm_channel_133lp)/ppm_channel.lef ANTENNA_OUT=$@ ANTENNA_CELL_LEFS="$(ppm_channel_133lp_LEFS)" \
	  $(OPENROAD) scripts/antenna_lef.tcl 2>&1 | tee $(ppm_channel_133lp_DIR)/logs/12_abstract_antenna.log

.PHONY: abstract-antenna-ppm_channel_133lp
abstract-antenna-ppm_channel_133lp: $(ANTENNA_LEF_133LP)

# PARTITION ANTENNA VIEW OF RELEASE 1.4
ANTENNA_LEF_133FIX = $(ppm_channel_133fix_DIR)/abstract_antenna/ppm_channel.lef

$(ANTENNA_LEF_133FIX): $(ppm_channel_133fix_DIR)/final.odb $(call abstract_dir,ppm_channel_133fix)/ppm_channel.lef $(ppm_channel_133fix_LEFS) scripts/antenna_lef.tcl
	mkdir -p $(dir $@)
	ANTENNA_DB=$< ANTENNA_LEF=$(call abstract_dir,ppm_channel_133fix)/ppm_channel.lef ANTENNA_OUT=$@ ANTENNA_CELL_LEFS="$(ppm_channel_133fix_LEFS)" \
	  $(OPENROAD) scripts/antenna_lef.tcl 2>&1 | tee $(ppm_channel_133fix_DIR)/logs/12_abstract_antenna.log

.PHONY: abstract-antenna-ppm_channel_133fix
abstract-antenna-ppm_channel_133fix: $(ANTENNA_LEF_133FIX)

# RELEASE 1.1 OUTLINE
# The grade top's [frozen] start: release 1.1's die, core, rows, macros and
# pins, written from its final database into a committed DEF (make
# grade-outline writes it again), and read back into a database here.
GRADE_OUTLINE    = grade133/cygnus_ppm_11_outline.def
GRADE_OUTLINE_DB = $(GRADE_DIR)/cygnus_ppm_11_outline.odb
.PHONY: grade-outline
grade-outline: $(ECO_DIR)/final.odb scripts/outline_def.tcl
	OUTLINE_DB=$< OUTLINE_DEF=$(GRADE_OUTLINE) $(OPENROAD) scripts/outline_def.tcl

$(GRADE_OUTLINE_DB): $(GRADE_OUTLINE) scripts/outline_odb.tcl $(cygnus_ppm_133_LEFS)
	mkdir -p $(dir $@)
	OUTLINE_DEF=$(GRADE_OUTLINE) OUTLINE_LEFS="$(cygnus_ppm_133_LEFS)" OUTLINE_DB=$@ $(OPENROAD) scripts/outline_odb.tcl

# Release 1.3 reads the same outline with its own partition's abstract.
LOWPOWER_OUTLINE_DB = $(GRADE_DIR)/cygnus_ppm_11_outline_133lp.odb
$(LOWPOWER_OUTLINE_DB): $(GRADE_OUTLINE) scripts/outline_odb.tcl $(cygnus_ppm_133lp_LEFS)
	mkdir -p $(dir $@)
	OUTLINE_DEF=$(GRADE_OUTLINE) OUTLINE_LEFS="$(cygnus_ppm_133lp_LEFS)" OUTLINE_DB=$@ $(OPENROAD) scripts/outline_odb.tcl

# Release 1.4 reads it with its own partition's abstract.
REPAIR_OUTLINE_DB = $(GRADE_DIR)/cygnus_ppm_11_outline_133fix.odb
$(REPAIR_OUTLINE_DB): $(GRADE_OUTLINE) scripts/outline_odb.tcl $(cygnus_ppm_133fix_LEFS)
	mkdir -p $(dir $@)
	OUTLINE_DEF=$(GRADE_OUTLINE) OUTLINE_LEFS="$(cygnus_ppm_133fix_LEFS)" OUTLINE_DB=$@ $(OPENROAD) scripts/outline_odb.tcl

# GRADE BUILD
.PHONY: grade
grade: grade-reference-synth $(GRADE_OUTLINE_DB) place-ppm_channel_133 gds-ppm_channel_133 abstract-ppm_channel_133 \
  abstract-antenna-ppm_channel_133 place-cygnus_ppm_133 gds-cygnus_ppm_133

# RELEASE 1.3 BUILD
.PHONY: lowpower
lowpower: lowpower-src $(LOWPOWER_OUTLINE_DB) place-ppm_channel_133lp gds-ppm_channel_133lp abstract-ppm_channel_133lp \
  abstract-antenna-ppm_channel_133lp place-cygnus_ppm_133lp gds-cygnus_ppm_133lp

# RELEASE 1.4 BUILD
.PHONY: repair
repair: repair-src $(REPAIR_OUTLINE_DB) place-ppm_channel_133fix gds-ppm_channel_133fix abstract-ppm_channel_133fix \
  abstract-antenna-ppm_channel_133fix place-cygnus_ppm_133fix gds-cygnus_ppm_133fix

# CI GATE
# Flow of the partition through global placement, then the gates on its
# database: unconstrained endpoints, constraints that match nothing, illegal
# macros and unconnected supplies.
.PHONY: ci-place ci-place-133 ci-place-133lp ci-place-133fix
ci-place: $(ppm_channel_DIR)/5_gpl.odb
	$(ppm_channel_ENV) $(OPENROAD) $(SCRIPTS)/ci_gates.tcl 2>&1 | tee $(ppm_channel_DIR)/logs/ci_gates.log
ci-place-133: $(ppm_channel_133_DIR)/5_gpl.odb
	$(ppm_channel_133_ENV) $(OPENROAD) $(SCRIPTS)/ci_gates.tcl 2>&1 | tee $(ppm_channel_133_DIR)/logs/ci_gates.log
ci-place-133lp: $(ppm_channel_133lp_DIR)/5_gpl.odb
	$(ppm_channel_133lp_ENV) $(OPENROAD) $(SCRIPTS)/ci_gates.tcl 2>&1 | tee $(ppm_channel_133lp_DIR)/logs/ci_gates.log
ci-place-133fix: $(ppm_channel_133fix_DIR)/5_gpl.odb
	$(ppm_channel_133fix_ENV) $(OPENROAD) $(SCRIPTS)/ci_gates.tcl 2>&1 | tee $(ppm_channel_133fix_DIR)/logs/ci_gates.log

.PHONY: all
all: place-ppm_channel gds-ppm_channel abstract-ppm_channel place-cygnus_ppm gds-cygnus_ppm

# SIGN-OFF
# Both levels to GDS and the release 1.1 ECO of the top, the sign-off command
# on the partition, the 1.0 top and the ECO top, then the project's own checks
# on both tops. Every step runs, and the target fails if any of them failed. Only
# the top draws TopMetal2, and its GDS holds the partitions' too. The strict
# antenna deck reads the top's GDS alone for the same reason: a partition's
# nets are joined to the top's wires there, as they are fabricated.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run, and
# FLAT_EXCERPTS=DIR writes the flat timing excerpts there.
# RELEASE=1.1 takes release 1.0's levels and the ECO top alone, RELEASE=1.2
# the grade alone; by default both chains run side by side.
SIGNOFF_OUT = build/signoff
SIGNOFF_FLAGS ?=
FLAT_EXCERPTS ?=
RELEASE ?= all
.PHONY: signoff signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4
ifeq ($(RELEASE),all)
signoff:
	$(MAKE) --no-print-directory -j4 --output-sync=target signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4
else ifeq ($(RELEASE),1.1)
signoff: signoff-1.1
else ifeq ($(RELEASE),1.2)
signoff: signoff-1.2
else ifeq ($(RELEASE),1.3)
signoff: signoff-1.3
else ifeq ($(RELEASE),1.4)
signoff: signoff-1.4
else
signoff:
	@echo "RELEASE must be 1.1, 1.2, 1.3, 1.4 or all, not $(RELEASE)"; exit 1
endif

signoff-1.1: all eco
	@failed=0; \
	run() { echo "=== $$*"; "$$@" || { echo "FAILED: $$*"; failed=$$((failed + 1)); }; }; \
	run signoff run signoff/ppm_channel.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ppm_channel; \
	run signoff run signoff/cygnus_ppm.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cygnus_ppm; \
	run scripts/run_xprop.sh; \
	run scripts/scan_shift.sh $(ppm_channel_DIR)/final.odb $(cygnus_ppm_DIR)/final.odb; \
	run scripts/flat_timing.sh --signoff $(SIGNOFF_OUT) $(if $(FLAT_EXCERPTS),--excerpts $(FLAT_EXCERPTS)); \
	run scripts/check_ir_levels.py --partition $(SIGNOFF_OUT)/ppm_channel/report.json \
	  --top $(SIGNOFF_OUT)/cygnus_ppm/report.json; \
	for db in $(ppm_channel_DIR)/final.odb $(cygnus_ppm_DIR)/final.odb; do \
	  run env FLOORPLAN_DB=$$db FLOORPLAN_PARTITION_CHAINS=$(ppm_channel_DIR)/final.odb openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl; \
	done; \
	run scripts/check_tm2_spacing.py $(cygnus_ppm_DIR)/final.gds; \
	run env ANTENNA_THREADS=$(THREADS) scripts/antenna_strict.sh $(cygnus_ppm_DIR)/final.gds cygnus_ppm; \
	run $(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cygnus_ppm_eco; \
	run env XPROP_DESIGN=designs/cygnus_ppm_eco.json XPROP_BENCH=$(ECO_SRC)/tb/cygnus_ppm_xprop_tb.v \
	  XPROP_DIR=build/xprop_eco scripts/run_xprop.sh; \
	run env SCAN_DIR=build/checks/scan_eco scripts/scan_shift.sh $(ppm_channel_DIR)/final.odb $(ECO_DIR)/final.odb; \
	run scripts/flat_timing.sh --signoff $(SIGNOFF_OUT) --top cygnus_ppm_eco --out build/checks/flat_eco \
	  $(if $(FLAT_EXCERPTS),--excerpts $(FLAT_EXCERPTS)/cygnus_ppm_eco); \
	run scripts/check_ir_levels.py --partition $(SIGNOFF_OUT)/ppm_channel/report.json \
	  --top $(SIGNOFF_OUT)/cygnus_ppm_eco/report.json --top-name cygnus_ppm_eco; \
	run env FLOORPLAN_DB=$(ECO_DIR)/final.odb FLOORPLAN_PARTITION_CHAINS=$(ppm_channel_DIR)/final.odb openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl; \
	run scripts/check_tm2_spacing.py $(ECO_DIR)/final.gds; \
	run env ANTENNA_THREADS=$(THREADS) ANTENNA_DIR=build/checks/antenna_eco scripts/antenna_strict.sh $(ECO_DIR)/final.gds cygnus_ppm; \
	echo "signoff 1.1: $$failed step(s) failed"; \
	test $$failed -eq 0

# Release 1.2: the grade's two levels, then the project's own checks on the
# grade top, each with the grade's settings, SDC and folders.
signoff-1.2: grade
	@failed=0; \
	run() { echo "=== $$*"; "$$@" || { echo "FAILED: $$*"; failed=$$((failed + 1)); }; }; \
	run signoff run signoff/ppm_channel_133.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ppm_channel_133; \
	run signoff run signoff/cygnus_ppm_133.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cygnus_ppm_133; \
	run env XPROP_DESIGN=designs/cygnus_ppm_133.json XPROP_BENCH=$(GRADE_SRC)/tb/cygnus_ppm_xprop_tb.v \
	  XPROP_DIR=build/xprop_133 scripts/run_xprop.sh; \
	run env SCAN_DIR=build/checks/scan_133 scripts/scan_shift.sh $(ppm_channel_133_DIR)/final.odb $(cygnus_ppm_133_DIR)/final.odb; \
	run scripts/flat_timing.sh --signoff $(SIGNOFF_OUT) --partition ppm_channel_133 --top cygnus_ppm_133 \
	  --func-sdc $(cygnus_ppm_133_SDC) --out build/checks/flat_133 \
	  $(if $(FLAT_EXCERPTS),--excerpts $(FLAT_EXCERPTS)/cygnus_ppm_133); \
	run scripts/check_ir_levels.py --partition $(SIGNOFF_OUT)/ppm_channel_133/report.json --partition-name ppm_channel_133 \
	  --top $(SIGNOFF_OUT)/cygnus_ppm_133/report.json --top-name cygnus_ppm_133; \
	run env FLOORPLAN_DB=$(ppm_channel_133_DIR)/final.odb FLOORPLAN_SETTINGS=$(ppm_channel_133_SETTINGS) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl; \
	run env FLOORPLAN_DB=$(cygnus_ppm_133_DIR)/final.odb FLOORPLAN_SETTINGS=$(cygnus_ppm_133_SETTINGS) \
	  FLOORPLAN_PARTITION_CHAINS=$(ppm_channel_133_DIR)/final.odb openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl; \
	run scripts/check_tm2_spacing.py $(cygnus_ppm_133_DIR)/final.gds; \
	run env ANTENNA_THREADS=$(THREADS) ANTENNA_DIR=build/checks/antenna_133 scripts/antenna_strict.sh $(cygnus_ppm_133_DIR)/final.gds cygnus_ppm; \
	echo "signoff 1.2: $$failed step(s) failed"; \
	test $$failed -eq 0

# Release 1.3: both levels at lower power, then the project's own checks on
# its top, and the clock-slew check on both levels.
# The bound at slow and fast is the SDCs' clock-path slew bound, derived by
# scripts/clock_slew_bound.py; at typical it is sign-off's limit.
CLOCK_SLEW_BOUNDS = --bound-slow 0.165 --bound-typ 0.150 --bound-fast 0.165
signoff-1.3: lowpower
	@failed=0; \
	run() { echo "=== $$*"; "$$@" || { echo "FAILED: $$*"; failed=$$((failed + 1)); }; }; \
	run signoff run signoff/ppm_channel_133lp.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ppm_channel_133lp; \
	run signoff run signoff/cygnus_ppm_133lp.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cygnus_ppm_133lp; \
	run env XPROP_DESIGN=designs/cygnus_ppm_133lp.json XPROP_BENCH=$(LOWPOWER_SRC)/tb/cygnus_ppm_xprop_tb.v \
	  XPROP_DIR=build/xprop_133lp scripts/run_xprop.sh; \
	run env SCAN_DIR=build/checks/scan_133lp scripts/scan_shift.sh $(ppm_channel_133lp_DIR)/final.odb $(cygnus_ppm_133lp_DIR)/final.odb; \
	run scripts/flat_timing.sh --signoff $(SIGNOFF_OUT) --partition ppm_channel_133lp --top cygnus_ppm_133lp \
	  --func-sdc $(cygnus_ppm_133lp_SDC) --shift-sdc constraints/cygnus_ppm_133lp_shift.sdc --out build/checks/flat_133lp \
	  $(if $(FLAT_EXCERPTS),--excerpts $(FLAT_EXCERPTS)/cygnus_ppm_133lp); \
	run scripts/check_ir_levels.py --partition $(SIGNOFF_OUT)/ppm_channel_133lp/report.json --partition-name ppm_channel_133lp \
	  --top $(SIGNOFF_OUT)/cygnus_ppm_133lp/report.json --top-name cygnus_ppm_133lp; \
	run env FLOORPLAN_DB=$(ppm_channel_133lp_DIR)/final.odb FLOORPLAN_SETTINGS=$(ppm_channel_133lp_SETTINGS) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl; \
	run env FLOORPLAN_DB=$(cygnus_ppm_133lp_DIR)/final.odb FLOORPLAN_SETTINGS=$(cygnus_ppm_133lp_SETTINGS) \
	  FLOORPLAN_PARTITION_CHAINS=$(ppm_channel_133lp_DIR)/final.odb openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl; \
	run scripts/check_tm2_spacing.py $(cygnus_ppm_133lp_DIR)/final.gds; \
	run env ANTENNA_THREADS=$(THREADS) ANTENNA_DIR=build/checks/antenna_133lp scripts/antenna_strict.sh $(cygnus_ppm_133lp_DIR)/final.gds cygnus_ppm; \
	run scripts/check_clock_slew.sh --odb $(ppm_channel_133lp_DIR)/final.odb --spef-dir $(SIGNOFF_OUT)/ppm_channel_133lp/parasitics \
	  --sdc-func $(ppm_channel_133lp_SDC) --sdc-shift constraints/ppm_channel_133lp_shift.sdc $(CLOCK_SLEW_BOUNDS) --threads $(THREADS) \
	  --out build/checks/clock_slew_ppm_channel_133lp; \
	run scripts/check_clock_slew.sh --odb $(cygnus_ppm_133lp_DIR)/final.odb --spef-dir $(SIGNOFF_OUT)/cygnus_ppm_133lp/parasitics \
	  --sdc-func $(cygnus_ppm_133lp_SDC) --sdc-shift constraints/cygnus_ppm_133lp_shift.sdc $(CLOCK_SLEW_BOUNDS) --views $(call abstract_dir,ppm_channel_133lp) \
	  --threads $(THREADS) --out build/checks/clock_slew_cygnus_ppm_133lp; \
	echo "signoff 1.3: $$failed step(s) failed"; \
	test $$failed -eq 0

# Release 1.4: both repaired levels, the project's own checks on its top, the
# clock-slew check on both levels, and the repair's two tests.
signoff-1.4: repair
	@failed=0; \
	run() { echo "=== $$*"; "$$@" || { echo "FAILED: $$*"; failed=$$((failed + 1)); }; }; \
	run signoff run signoff/ppm_channel_133fix.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ppm_channel_133fix; \
	run signoff run signoff/cygnus_ppm_133fix.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cygnus_ppm_133fix; \
	run env XPROP_DESIGN=designs/cygnus_ppm_133fix.json XPROP_BENCH=$(REPAIR_SRC)/tb/cygnus_ppm_xprop_tb.v \
	  XPROP_DIR=build/xprop_133fix scripts/run_xprop.sh; \
	run env SKEW_DIR=build/checks/reset_skew_133fix scripts/reset_skew.sh; \
	run scripts/long_pulse.sh $(REPAIR_SRC) build/checks/long_pulse_133fix; \
	run env SCAN_DIR=build/checks/scan_133fix scripts/scan_shift.sh $(ppm_channel_133fix_DIR)/final.odb $(cygnus_ppm_133fix_DIR)/final.odb; \
	run scripts/flat_timing.sh --signoff $(SIGNOFF_OUT) --partition ppm_channel_133fix --top cygnus_ppm_133fix \
	  --func-sdc $(cygnus_ppm_133fix_SDC) --shift-sdc constraints/cygnus_ppm_133fix_shift.sdc --out build/checks/flat_133fix \
	  $(if $(FLAT_EXCERPTS),--excerpts $(FLAT_EXCERPTS)/cygnus_ppm_133fix); \
	run scripts/check_ir_levels.py --partition $(SIGNOFF_OUT)/ppm_channel_133fix/report.json --partition-name ppm_channel_133fix \
	  --top $(SIGNOFF_OUT)/cygnus_ppm_133fix/report.json --top-name cygnus_ppm_133fix; \
	run env FLOORPLAN_DB=$(ppm_channel_133fix_DIR)/final.odb FLOORPLAN_SETTINGS=$(ppm_channel_133fix_SETTINGS) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl; \
	run env FLOORPLAN_DB=$(cygnus_ppm_133fix_DIR)/final.odb FLOORPLAN_SETTINGS=$(cygnus_ppm_133fix_SETTINGS) \
	  FLOORPLAN_PARTITION_CHAINS=$(ppm_channel_133fix_DIR)/final.odb openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl; \
	run scripts/check_tm2_spacing.py $(cygnus_ppm_133fix_DIR)/final.gds; \
	run env ANTENNA_THREADS=$(THREADS) ANTENNA_DIR=build/checks/antenna_133fix scripts/antenna_strict.sh $(cygnus_ppm_133fix_DIR)/final.gds cygnus_ppm; \
	run scripts/check_clock_slew.sh --odb $(ppm_channel_133fix_DIR)/final.odb --spef-dir $(SIGNOFF_OUT)/ppm_channel_133fix/parasitics \
	  --sdc-func $(ppm_channel_133fix_SDC) --sdc-shift constraints/ppm_channel_133fix_shift.sdc $(CLOCK_SLEW_BOUNDS) --threads $(THREADS) \
	  --out build/checks/clock_slew_ppm_channel_133fix; \
	run scripts/check_clock_slew.sh --odb $(cygnus_ppm_133fix_DIR)/final.odb --spef-dir $(SIGNOFF_OUT)/cygnus_ppm_133fix/parasitics \
	  --sdc-func $(cygnus_ppm_133fix_SDC) --sdc-shift constraints/cygnus_ppm_133fix_shift.sdc $(CLOCK_SLEW_BOUNDS) --views $(call abstract_dir,ppm_channel_133fix) \
	  --threads $(THREADS) --out build/checks/clock_slew_cygnus_ppm_133fix; \
	echo "signoff 1.4: $$failed step(s) failed"; \
	test $$failed -eq 0

# HANDOFF
# Views of both levels for chip integration, from the final databases as they
# stand and from sign-off's extraction of them. No layout is built here, so
# make all or make signoff comes first. The top's Liberty is timed on the
# partition's own, so the partition is handed off first.
HANDOFF_DIR = build/handoff
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef $(1).v $(1)_physical.v \
  $(foreach corner,slow typ fast,$(1)_$(corner).lib $(1)_$(corner).spef) $(1)_func.sdc $(1)_shift.sdc)
# The top's LEF sums the partition's antenna areas from the partition's own
# hand-off LEF, so that comes first too.
HANDOFF_PARTITION_LIBS = $(foreach corner,slow typ fast,$(HANDOFF_DIR)/ppm_channel/ppm_channel_$(corner).lib) \
  $(HANDOFF_DIR)/ppm_channel/ppm_channel.lef

# Release 1.1 hands off the ECO top and the partition as released;
# HANDOFF_RELEASE=1.0 takes the released top instead.
HANDOFF_RELEASE ?= 1.1
ppm_channel_HANDOFF_BUILD   = $(ppm_channel_DIR)
ppm_channel_HANDOFF_SIGNOFF = ppm_channel
cygnus_ppm_HANDOFF_BUILD    = $(if $(filter 1.0,$(HANDOFF_RELEASE)),$(cygnus_ppm_DIR),$(ECO_DIR))
cygnus_ppm_HANDOFF_SIGNOFF  = $(if $(filter 1.0,$(HANDOFF_RELEASE)),cygnus_ppm,cygnus_ppm_eco)

# $(1) level
define HANDOFF_RULES
$(1)_HANDOFF_INPUTS = $$($(1)_HANDOFF_BUILD)/final.odb $$($(1)_HANDOFF_BUILD)/final.gds $$($(1)_CONSTRAINTS) \
  constraints/$(1)_shift.sdc $$(wildcard $$(SIGNOFF_OUT)/$$($(1)_HANDOFF_SIGNOFF)/report.json) \
  signoff/$$($(1)_HANDOFF_SIGNOFF).toml scripts/handoff.sh scripts/handoff.tcl scripts/antenna_lef.tcl

$$(HANDOFF_DIR)/stamps/$(1).sha: $$(if $$(filter cygnus_ppm,$(1)),$$(HANDOFF_PARTITION_LIBS)) FORCE
	@for file in $$($(1)_HANDOFF_INPUTS); do \
	  test -s $$$$file || { echo "handoff: $$$$file is missing or empty"; exit 1; }; done
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) $$($(1)_HANDOFF_INPUTS),$$($(1)_SETTINGS),VIEWS PLACEMENT REPAIR)

$$(call handoff_views,$(1)) &: $$(HANDOFF_DIR)/stamps/$(1).sha
	THREADS=$$(THREADS) LEVEL_DIR=$$($(1)_HANDOFF_BUILD) SIGNOFF_OUT=$$(SIGNOFF_OUT) HANDOFF_DIR=$$(HANDOFF_DIR) \
	  SIGNOFF_NAME=$$($(1)_HANDOFF_SIGNOFF) scripts/handoff.sh $(1) 2>&1 | tee $$(HANDOFF_DIR)/logs/$(1).log
endef

$(eval $(call HANDOFF_RULES,ppm_channel))
$(eval $(call HANDOFF_RULES,cygnus_ppm))

.PHONY: handoff handoff-1.1
handoff: handoff-1.1 handoff-1.2 handoff-1.3 handoff-1.4
handoff-1.1: $(call handoff_views,ppm_channel) $(call handoff_views,cygnus_ppm)
	@for view in $^; do test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	@stat -c '%12s  %n' $^

# Release 1.2 hands off the grade's two levels, under the modules' names, in
# a folder of its own.
HANDOFF_133_DIR = build/handoff_1.2
handoff_133_views = $(addprefix $(HANDOFF_133_DIR)/$(1)/,$(1).gds $(1).lef $(1).v $(1)_physical.v \
  $(foreach corner,slow typ fast,$(1)_$(corner).lib $(1)_$(corner).spef) $(1)_func.sdc $(1)_shift.sdc)
HANDOFF_133_PARTITION = $(foreach corner,slow typ fast,$(HANDOFF_133_DIR)/ppm_channel/ppm_channel_$(corner).lib) \
  $(HANDOFF_133_DIR)/ppm_channel/ppm_channel.lef

# $(1) module, $(2) the grade's level
define HANDOFF_133_RULES
$(1)_HANDOFF_133_INPUTS = $$($(2)_DIR)/final.odb $$($(2)_DIR)/final.gds $$($(2)_CONSTRAINTS) \
  constraints/$(1)_shift.sdc $$(wildcard $$(SIGNOFF_OUT)/$(2)/report.json) \
  signoff/$(2).toml scripts/handoff.sh scripts/handoff.tcl scripts/antenna_lef.tcl

$$(HANDOFF_133_DIR)/stamps/$(1).sha: $$(if $$(filter cygnus_ppm,$(1)),$$(HANDOFF_133_PARTITION)) FORCE
	@for file in $$($(1)_HANDOFF_133_INPUTS); do \
	  test -s $$$$file || { echo "handoff: $$$$file is missing or empty"; exit 1; }; done
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) $$($(1)_HANDOFF_133_INPUTS),$$($(2)_SETTINGS),VIEWS PLACEMENT REPAIR)

$$(call handoff_133_views,$(1)) &: $$(HANDOFF_133_DIR)/stamps/$(1).sha
	THREADS=$$(THREADS) LEVEL_DIR=$$($(2)_DIR) SIGNOFF_OUT=$$(SIGNOFF_OUT) HANDOFF_DIR=$$(HANDOFF_133_DIR) \
	  SIGNOFF_NAME=$(2) HANDOFF_LEVEL_SETTINGS=$$($(2)_SETTINGS) HANDOFF_FUNC_SDC=$$($(2)_SDC) \
	  HANDOFF_SOURCES="flow/scripts_133 grade133 designs/$(2).json" \
	  scripts/handoff.sh $(1) 2>&1 | tee $$(HANDOFF_133_DIR)/logs/$(1).log
endef

$(eval $(call HANDOFF_133_RULES,ppm_channel,ppm_channel_133))
$(eval $(call HANDOFF_133_RULES,cygnus_ppm,cygnus_ppm_133))

.PHONY: handoff-1.2
handoff-1.2: $(call handoff_133_views,ppm_channel) $(call handoff_133_views,cygnus_ppm)
	@for view in $^; do test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	@stat -c '%12s  %n' $^

# Release 1.3 hands off the low-power levels, under the modules' names, in
# a folder of its own.
HANDOFF_13_DIR = build/handoff_1.3
handoff_13_views = $(addprefix $(HANDOFF_13_DIR)/$(1)/,$(1).gds $(1).lef $(1).v $(1)_physical.v \
  $(foreach corner,slow typ fast,$(1)_$(corner).lib $(1)_$(corner).spef) $(1)_func.sdc $(1)_shift.sdc)
HANDOFF_13_PARTITION = $(foreach corner,slow typ fast,$(HANDOFF_13_DIR)/ppm_channel/ppm_channel_$(corner).lib) \
  $(HANDOFF_13_DIR)/ppm_channel/ppm_channel.lef

# $(1) module, $(2) the release's level
define HANDOFF_13_RULES
$(1)_HANDOFF_13_INPUTS = $$($(2)_DIR)/final.odb $$($(2)_DIR)/final.gds $$($(2)_CONSTRAINTS) \
  constraints/$(2)_shift.sdc $$(wildcard $$(SIGNOFF_OUT)/$(2)/report.json) \
  signoff/$(2).toml scripts/handoff.sh scripts/handoff.tcl scripts/antenna_lef.tcl

$$(HANDOFF_13_DIR)/stamps/$(1).sha: $$(if $$(filter cygnus_ppm,$(1)),$$(HANDOFF_13_PARTITION)) FORCE
	@for file in $$($(1)_HANDOFF_13_INPUTS); do \
	  test -s $$$$file || { echo "handoff: $$$$file is missing or empty"; exit 1; }; done
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) $$($(1)_HANDOFF_13_INPUTS),$$($(2)_SETTINGS),VIEWS PLACEMENT REPAIR)

$$(call handoff_13_views,$(1)) &: $$(HANDOFF_13_DIR)/stamps/$(1).sha
	THREADS=$$(THREADS) LEVEL_DIR=$$($(2)_DIR) SIGNOFF_OUT=$$(SIGNOFF_OUT) HANDOFF_DIR=$$(HANDOFF_13_DIR) \
	  SIGNOFF_NAME=$(2) HANDOFF_LEVEL_SETTINGS=$$($(2)_SETTINGS) HANDOFF_FUNC_SDC=$$($(2)_SDC) \
	  HANDOFF_SHIFT_SDC=constraints/$(2)_shift.sdc \
	  HANDOFF_SOURCES="flow/scripts_133 flow/scripts_133lp grade133 grade133lp designs/$(2).json" \
	  scripts/handoff.sh $(1) 2>&1 | tee $$(HANDOFF_13_DIR)/logs/$(1).log
endef

$(eval $(call HANDOFF_13_RULES,ppm_channel,ppm_channel_133lp))
$(eval $(call HANDOFF_13_RULES,cygnus_ppm,cygnus_ppm_133lp))

.PHONY: handoff-1.3
handoff-1.3: $(call handoff_13_views,ppm_channel) $(call handoff_13_views,cygnus_ppm)
	@for view in $^; do test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	@stat -c '%12s  %n' $^

# Release 1.4 hands off the repaired levels, under the modules' names, in
# a folder of its own.
HANDOFF_14_DIR = build/handoff_1.4
handoff_14_views = $(addprefix $(HANDOFF_14_DIR)/$(1)/,$(1).gds $(1).lef $(1).v $(1)_physical.v \
  $(foreach corner,slow typ fast,$(1)_$(corner).lib $(1)_$(corner).spef) $(1)_func.sdc $(1)_shift.sdc)
HANDOFF_14_PARTITION = $(foreach corner,slow typ fast,$(HANDOFF_14_DIR)/ppm_channel/ppm_channel_$(corner).lib) \
  $(HANDOFF_14_DIR)/ppm_channel/ppm_channel.lef

# $(1) module, $(2) the release's level
define HANDOFF_14_RULES
$(1)_HANDOFF_14_INPUTS = $$($(2)_DIR)/final.odb $$($(2)_DIR)/final.gds $$($(2)_CONSTRAINTS) \
  constraints/$(2)_shift.sdc $$(wildcard $$(SIGNOFF_OUT)/$(2)/report.json) \
  signoff/$(2).toml scripts/handoff.sh scripts/handoff.tcl scripts/antenna_lef.tcl

$$(HANDOFF_14_DIR)/stamps/$(1).sha: $$(if $$(filter cygnus_ppm,$(1)),$$(HANDOFF_14_PARTITION)) FORCE
	@for file in $$($(1)_HANDOFF_14_INPUTS); do \
	  test -s $$$$file || { echo "handoff: $$$$file is missing or empty"; exit 1; }; done
	$$(call write_stamp,$$@,$$(filter-out FORCE,$$^) $$($(1)_HANDOFF_14_INPUTS),$$($(2)_SETTINGS),VIEWS PLACEMENT REPAIR)

$$(call handoff_14_views,$(1)) &: $$(HANDOFF_14_DIR)/stamps/$(1).sha
	THREADS=$$(THREADS) LEVEL_DIR=$$($(2)_DIR) SIGNOFF_OUT=$$(SIGNOFF_OUT) HANDOFF_DIR=$$(HANDOFF_14_DIR) \
	  SIGNOFF_NAME=$(2) HANDOFF_LEVEL_SETTINGS=$$($(2)_SETTINGS) HANDOFF_FUNC_SDC=$$($(2)_SDC) \
	  HANDOFF_SHIFT_SDC=constraints/$(2)_shift.sdc \
	  HANDOFF_SOURCES="flow/scripts_133 flow/scripts_133lp flow/scripts_133fix grade133 grade133lp grade133fix designs/$(2).json" \
	  scripts/handoff.sh $(1) 2>&1 | tee $$(HANDOFF_14_DIR)/logs/$(1).log
endef

$(eval $(call HANDOFF_14_RULES,ppm_channel,ppm_channel_133fix))
$(eval $(call HANDOFF_14_RULES,cygnus_ppm,cygnus_ppm_133fix))

.PHONY: handoff-1.4
handoff-1.4: $(call handoff_14_views,ppm_channel) $(call handoff_14_views,cygnus_ppm)
	@for view in $^; do test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	@stat -c '%12s  %n' $^

# MANIFEST AND PIN PLAN
# make handoff-manifest HANDOFF_RUN=NAME records the views of the named run.
HANDOFF_RUN ?=
.PHONY: handoff-manifest pin-plan
handoff-manifest: handoff
	@test -n "$(HANDOFF_RUN)" || { echo "handoff-manifest: name the run, HANDOFF_RUN=NAME"; exit 1; }
	scripts/manifest.py --run $(HANDOFF_RUN) --out runs/handoff_manifest.rst $(HANDOFF_DIR)
	scripts/manifest.py --run $(HANDOFF_RUN) --out runs/handoff_manifest_1.2.rst $(HANDOFF_133_DIR)
	scripts/manifest.py --run $(HANDOFF_RUN) --out runs/handoff_manifest_1.3.rst $(HANDOFF_13_DIR)
	scripts/manifest.py --run $(HANDOFF_RUN) --out runs/handoff_manifest_1.4.rst $(HANDOFF_14_DIR)

pin-plan:
	openroad -no_init -no_splash -threads $(THREADS) -exit scripts/pin_plan.tcl
