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

# One OpenROAD session a stage, with its log and run time in logs/
define openroad_stage
	@mkdir -p $(PNR_DIR)/logs
	@start=$$(date +%s); \
	$(OPENROAD) -no_init -exit flow/$(1).tcl > $(PNR_DIR)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(PNR_DIR)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(PNR_DIR)/logs/run_times.txt
endef

.PHONY: floorplan place cts groute route final gds handoff check-floorplan scan-sim layout-picture

floorplan: $(PNR_DIR)/1_floorplan.odb
place:     $(PNR_DIR)/2_place.odb
cts:       $(PNR_DIR)/3_cts.odb
groute:    $(PNR_DIR)/4_groute.odb
route:     $(PNR_DIR)/4_route.odb
final:     $(PNR_DIR)/final.odb
gds:       $(PNR_DIR)/final.gds

# Each stage also reruns when the settings, the cell list or, from
# placement on, the constraints change.
$(PNR_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_COMMON) \
    flow/floorplan.tcl flow/scan_replace.tcl flow/pins.tcl flow/pdn.tcl
	$(call openroad_stage,floorplan,1_floorplan)

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/1_floorplan.odb $(FLOW_SDC_FILES) flow/place.tcl flow/scan_stitch.tcl
	$(call openroad_stage,place,2_place)

$(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v $(PNR_DIR)/scan/chains.txt: $(PNR_DIR)/2_place.odb ;

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/2_place.odb flow/cts.tcl
	$(call openroad_stage,cts,3_cts)

$(PNR_DIR)/4_groute.odb: $(PNR_DIR)/3_cts.odb flow/groute.tcl
	$(call openroad_stage,groute,4_groute)

$(PNR_DIR)/4_route.odb: $(PNR_DIR)/4_groute.odb flow/route.tcl
	$(call openroad_stage,route,4_route)

$(PNR_DIR)/final.odb: $(PNR_DIR)/4_route.odb flow/final.tcl
	$(call openroad_stage,final,5_final)

$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.sdc $(PNR_DIR)/final.spef: $(PNR_DIR)/final.odb ;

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
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def $(PNR_DIR)/klayout.lyt
	@mkdir -p $(PNR_DIR)/logs
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz \
	  -rd design_name=iguana_sre -rd in_def=$< -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd tech_file=$(PNR_DIR)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/6_gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------

# Each timing view is written in a session with its corner alone.
HANDOFF_VIEWS := $(PNR_DIR)/handoff/iguana_sre_slow.lib $(PNR_DIR)/handoff/iguana_sre_fast.lib

handoff: $(HANDOFF_VIEWS) $(PNR_DIR)/final.gds
	cp $(PNR_DIR)/final.gds $(PNR_DIR)/handoff/iguana_sre.gds

$(PNR_DIR)/handoff/iguana_sre_%.lib: $(PNR_DIR)/final.odb flow/handoff.tcl
	@mkdir -p $(PNR_DIR)/logs
	TIMING_CORNER=$* $(OPENROAD) -no_init -exit flow/handoff.tcl > $(PNR_DIR)/logs/7_handoff_$*.log 2>&1 \
	  || { tail -n 40 $(PNR_DIR)/logs/7_handoff_$*.log; exit 1; }

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

# CHECK_DB and FLOW_SETTINGS choose another database or settings file.
check-floorplan: $(PNR_DIR)/2_place.odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The shift runs on the placed netlist in CI and on final.v for
# sign-off (SCAN_NETLIST=$(PNR_DIR)/final.v).
SCAN_NETLIST ?= $(PNR_DIR)/2_place.v

scan-sim: $(SCAN_NETLIST) $(PNR_DIR)/scan/chains.txt
	tests/scan/run_shift.sh $(SCAN_NETLIST) $(PNR_DIR)/scan/chains.txt $(PNR_DIR)/scan "$(CELL_LIBS)"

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
