# ----------------------------------------------------------------
# pnr.mk    Physical flow, checks and hand-off views
# ----------------------------------------------------------------

BUILD          ?= build
NUM_THREADS    ?= 8
OPENROAD       ?= openroad
KLAYOUT        ?= klayout
PYTHON_EXE     ?= python3

PNR_DIR        := $(BUILD)/iguana_sre
SYNTH_NETLIST  ?= $(PNR_DIR)/synth/iguana_sre.v
DONT_USE_FILE  ?= $(BUILD)/cells/dont_use_cells.txt
FLOW_SDC       ?= constraints/iguana_sre_flow.sdc
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7

export FLOW_HOME PNR_DIR NUM_THREADS SYNTH_NETLIST DONT_USE_FILE FLOW_SDC

# ----------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------

# Every threshold voltage is listed, since repair may use any that
# flow/settings.tcl allows.
TECH_LEF       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS      := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS     := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CELL_GDS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LIBS      := $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz) \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

FLOW_COMMON    := flow/settings.tcl flow/setup.tcl flow/report.tcl $(DONT_USE_FILE)
FLOW_SDC_FILES := $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard constraints/iguana_sre_*.sdc))

# ----------------------------------------------------------------
# Stages
# ----------------------------------------------------------------

# One OpenROAD session a stage, with its log and run time in logs/.
# A stage reruns when the hash of its inputs changes, not their dates,
# so that a checkout laid anew keeps the databases of the build folder.
# Each stage counts the stamp of the stage before it as an input, so a
# change reruns every later stage as well. The Makefile defines
# run_stage and input_hash.
openroad_command = mkdir -p $(PNR_DIR)/logs && start=$$(date +%s) && \
  { $(OPENROAD) -no_init -exit flow/$(1).tcl > $(PNR_DIR)/logs/$(2).log 2>&1 \
    || { tail -n 40 $(PNR_DIR)/logs/$(2).log; exit 1; }; } && \
  echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(PNR_DIR)/logs/run_times.txt

STAMP_DIR := $(PNR_DIR)/stamps

FLOORPLAN_INPUTS   := $(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/scan_replace.tcl \
                      flow/pins.tcl flow/pdn.tcl
FLOORPLAN_SETTINGS := $(PLATFORM_DIR)
FLOORPLAN_STAMP    := $(STAMP_DIR)/1_floorplan.sha256
FLOORPLAN_OUTPUT   := $(PNR_DIR)/1_floorplan.odb
FLOORPLAN_COMMAND   = $(call openroad_command,floorplan,1_floorplan)

PLACE_INPUTS       := $(FLOORPLAN_STAMP) $(FLOW_SDC_FILES) flow/place.tcl flow/scan_stitch.tcl
PLACE_STAMP        := $(STAMP_DIR)/2_place.sha256
PLACE_OUTPUT       := $(PNR_DIR)/2_place.odb
PLACE_COMMAND       = $(call openroad_command,place,2_place)

CTS_INPUTS         := $(PLACE_STAMP) flow/cts.tcl
CTS_STAMP          := $(STAMP_DIR)/3_cts.sha256
CTS_OUTPUT         := $(PNR_DIR)/3_cts.odb
CTS_COMMAND         = $(call openroad_command,cts,3_cts)

GROUTE_INPUTS      := $(CTS_STAMP) flow/groute.tcl
GROUTE_STAMP       := $(STAMP_DIR)/4_groute.sha256
GROUTE_OUTPUT      := $(PNR_DIR)/4_groute.odb
GROUTE_COMMAND      = $(call openroad_command,groute,4_groute)

ROUTE_INPUTS       := $(GROUTE_STAMP) flow/route.tcl
ROUTE_STAMP        := $(STAMP_DIR)/4_route.sha256
ROUTE_OUTPUT       := $(PNR_DIR)/4_route.odb
ROUTE_COMMAND       = $(call openroad_command,route,4_route)

ECO_INPUTS         := $(ROUTE_STAMP) flow/eco.tcl flow/eco_settings.tcl flow/eco_time.tcl flow/eco_repair.tcl flow/eco_route.tcl \
                      flow/wire_check.tcl
ECO_STAMP          := $(STAMP_DIR)/5_eco.sha256
ECO_OUTPUT         := $(PNR_DIR)/5_eco.odb
ECO_COMMAND         = $(call openroad_command,eco,5_eco)

# Vt swaps of clock buffers for the port registers' clock arrival, in
# two sessions: timing on extracted wires, then the swaps on the
# database (flow/skew_time.tcl, header).
SKEW_INPUTS        := $(ECO_STAMP) $(FLOW_SDC_FILES) flow/skew_time.tcl flow/skew.tcl
SKEW_STAMP         := $(STAMP_DIR)/5_skew.sha256
SKEW_OUTPUT        := $(PNR_DIR)/5_skew.odb
SKEW_COMMAND        = $(call openroad_command,skew_time,5_skew_time) && $(call openroad_command,skew,5_skew)

# Hold buffers and repeaters for the last misses, on the routed
# database (flow/fix.tcl, header).
FIX_INPUTS         := $(SKEW_STAMP) $(FLOW_SDC_FILES) flow/fix.tcl flow/fix_settings.tcl flow/fix_clock.tcl flow/fix_edit.tcl \
                      flow/fix_route.tcl flow/wire_check.tcl
FIX_STAMP          := $(STAMP_DIR)/5_fix.sha256
FIX_OUTPUT         := $(PNR_DIR)/5_fix.odb
FIX_COMMAND         = $(call openroad_command,fix,5_fix)

# Vt swaps for what the fix stage's reroute leaves (flow/trim.tcl, header)
TRIM_INPUTS        := $(FIX_STAMP) $(FLOW_SDC_FILES) flow/trim.tcl
TRIM_STAMP         := $(STAMP_DIR)/5_trim.sha256
TRIM_OUTPUT        := $(PNR_DIR)/5_trim.odb
TRIM_COMMAND        = $(call openroad_command,trim,5_trim)

# Port-register arrival and clock-pin slew timed again on the wires of
# the trim database, in the func mode, and Vt swaps of clock buffers and
# gates (flow/clock_time.tcl, header).
CLOCK_INPUTS       := $(TRIM_STAMP) $(FLOW_SDC_FILES) flow/clock_time.tcl flow/clock.tcl
CLOCK_STAMP        := $(STAMP_DIR)/5_clock.sha256
CLOCK_OUTPUT       := $(PNR_DIR)/5_clock.odb
CLOCK_COMMAND       = $(call openroad_command,clock_time,5_clock_time) && $(call openroad_command,clock,5_clock)

FINAL_INPUTS       := $(CLOCK_STAMP) flow/final.tcl
FINAL_STAMP        := $(STAMP_DIR)/6_final.sha256
FINAL_OUTPUT       := $(PNR_DIR)/final.odb
FINAL_COMMAND       = $(call openroad_command,final,6_final)

.PHONY: floorplan place cts groute route eco skew fix trim clock final gds handoff check-floorplan scan-sim layout-picture congestion-map

floorplan: synth cells
	$(call run_stage,FLOORPLAN,floorplan)
place: floorplan
	$(call run_stage,PLACE,place)
cts: place
	$(call run_stage,CTS,cts)
groute: cts
	$(call run_stage,GROUTE,groute)
route: groute
	$(call run_stage,ROUTE,route)
eco: route
	$(call run_stage,ECO,eco)
skew: eco
	$(call run_stage,SKEW,skew)
fix: skew
	$(call run_stage,FIX,fix)
trim: fix
	$(call run_stage,TRIM,trim)
clock: trim
	$(call run_stage,CLOCK,clock)
final: clock
	$(call run_stage,FINAL,final)

# Prints the input hash of a stage, for example make stage-hash-CTS
stage-hash-%:
	@$(call input_hash,$*)

# Files written by a stage; the stage target brings them up to date.
$(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v $(PNR_DIR)/scan/chains.txt: place ;
$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.sdc $(PNR_DIR)/final.spef: final ;

# ----------------------------------------------------------------
# GDS
# ----------------------------------------------------------------

# The technology file gets absolute LEF paths, because the stock one
# counts them from the DEF's folder and the GDS then loses its vias.
$(PNR_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(PNR_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(PNR_DIR)

# The fakeram macros have no layout, so their cells stay empty.
GDS_INPUTS   := $(FINAL_STAMP) $(PLATFORM_DIR)/KLayout/asap7.lyt $(CELL_GDS)
GDS_STAMP    := $(STAMP_DIR)/7_gds.sha256
GDS_OUTPUT   := $(PNR_DIR)/final.gds
GDS_COMMAND   = mkdir -p $(PNR_DIR)/logs && \
  { GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz \
      -rd design_name=iguana_sre -rd in_def=$(PNR_DIR)/final.def -rd in_files="$(CELL_GDS)" \
      -rd seal_file="" -rd layer_map="" -rd tech_file=$(PNR_DIR)/klayout.lyt -rd out_file=$(GDS_OUTPUT) \
      -r $(FLOW_HOME)/util/def2stream.py > $(PNR_DIR)/logs/7_gds.log 2>&1 \
    || { tail -n 20 $(PNR_DIR)/logs/7_gds.log; rm -f $(GDS_OUTPUT); exit 1; }; }

gds: final $(PNR_DIR)/klayout.lyt
	$(call run_stage,GDS,gds)

# ----------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------

# Each timing view is written in a session with its corner alone, under
# the functional constraints; a last session writes the shift mode's SDC.
HANDOFF_SDC      := constraints/iguana_sre_func.sdc constraints/iguana_sre_shift.sdc
HANDOFF_INPUTS   := $(GDS_STAMP) flow/handoff.tcl $(HANDOFF_SDC)
HANDOFF_STAMP    := $(STAMP_DIR)/8_handoff.sha256
HANDOFF_OUTPUT   := $(PNR_DIR)/handoff/iguana_sre.gds
HANDOFF_COMMAND   = mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/handoff && \
  for session in func:slow func:fast shift:slow; do \
    mode=$${session%:*} corner=$${session\#*:}; \
    FLOW_SDC=constraints/iguana_sre_$$mode.sdc HANDOFF_MODE=$$mode TIMING_CORNER=$$corner \
      $(OPENROAD) -no_init -exit flow/handoff.tcl > $(PNR_DIR)/logs/8_handoff_$${mode}_$$corner.log 2>&1 \
      || { tail -n 40 $(PNR_DIR)/logs/8_handoff_$${mode}_$$corner.log; exit 1; }; \
  done && cp $(GDS_OUTPUT) $(HANDOFF_OUTPUT)

handoff: gds
	$(call run_stage,HANDOFF,handoff)

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

# CHECK_DB and FLOW_SETTINGS choose another database or settings file.
check-floorplan: place
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The shift runs on the placed netlist in CI and on final.v for
# sign-off (SCAN_NETLIST=$(PNR_DIR)/final.v).
SCAN_NETLIST ?= $(PNR_DIR)/2_place.v

scan-sim: $(SCAN_NETLIST) $(PNR_DIR)/scan/chains.txt
	tests/scan/run_shift.sh $(SCAN_NETLIST) $(PNR_DIR)/scan/chains.txt $(PNR_DIR)/scan "$(CELL_LIBS)" $(NUM_THREADS)

# ----------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------

# The heat map is filled only in the GUI build, so OpenROAD runs with an
# offscreen display. The picture is drawn without the GUI.
congestion-map: groute
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init flow/congestion_map.tcl \
	  > $(PNR_DIR)/logs/4_groute_congestion.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/4_groute_congestion.log; exit 1; }
	$(PYTHON_EXE) flow/congestion_map.py $(PNR_DIR)/reports/4_groute_congestion.csv \
	  $(PNR_DIR)/iguana_sre_congestion.png | tee $(PNR_DIR)/reports/4_groute_congestion_summary.rpt

# ----------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------

layout-picture: $(PNR_DIR)/iguana_sre_placed.png $(PNR_DIR)/iguana_sre_routed.png

# The routed picture adds M6, the one horizontal signal layer that
# crosses the macros.
$(PNR_DIR)/iguana_sre_placed.png: PICTURE_WIRES :=
$(PNR_DIR)/iguana_sre_routed.png: PICTURE_WIRES := M6
$(PNR_DIR)/iguana_sre_placed.png: $(PNR_DIR)/2_place.def flow/layout_picture.py
$(PNR_DIR)/iguana_sre_routed.png: $(PNR_DIR)/final.def flow/layout_picture.py
$(PNR_DIR)/iguana_sre_placed.png $(PNR_DIR)/iguana_sre_routed.png:
	$(KLAYOUT) -zz -rd def_file=$< -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd png_file=$@ -rd width=900 -rd wires="$(PICTURE_WIRES)" -r flow/layout_picture.py
