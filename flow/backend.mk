# Stages after placement, included by the Makefile
#
# Routing results depend on the thread count, so every stage takes the one pinned in the Makefile.
BACKEND_OPENROAD := $(OPENROAD)

.PHONY: scan_stitch cts global_route detail_route route eco fill final gds views

scan_stitch: global_place
	@$(call run_stage,scan_stitch,$(call stage_inputs,scan_stitch,$(BUILD)/global_place.odb),$(BUILD)/scan_stitch.odb,$(BACKEND_OPENROAD) flow/scan_stitch.tcl)

cts: place
	@$(call run_stage,cts,$(call stage_inputs,cts,flow/reports.tcl $(BUILD)/place.odb),$(BUILD)/cts.odb,$(BACKEND_OPENROAD) flow/cts.tcl)

global_route: cts
	@$(call run_stage,global_route,$(call stage_inputs,global_route,flow/reports.tcl flow/diodes.tcl $(BUILD)/cts.odb),$(BUILD)/global_route.odb,$(BACKEND_OPENROAD) flow/global_route.tcl)

detail_route: global_route
	@$(call run_stage,detail_route,$(call stage_inputs,detail_route,flow/reports.tcl flow/extract.tcl $(BUILD)/global_route.odb),$(BUILD)/detail_route.odb,$(BACKEND_OPENROAD) flow/detail_route.tcl)

route: detail_route

eco: detail_route
	@$(call run_stage,eco,$(call stage_inputs,eco,flow/reports.tcl flow/extract.tcl flow/diodes.tcl flow/gate_slews.tcl $(BUILD)/detail_route.odb),$(BUILD)/eco.odb,for round in 1 2 3; do ECO_ROUND=$$round $(BACKEND_OPENROAD) flow/gate_slews.tcl && ECO_ROUND=$$round $(BACKEND_OPENROAD) flow/eco.tcl || exit 1; done)

fill: eco
	@$(call run_stage,fill,$(call stage_inputs,fill,$(BUILD)/eco.odb),$(BUILD)/fill.odb,$(BACKEND_OPENROAD) flow/fill.tcl)

final: fill
	@$(call run_stage,final,$(call stage_inputs,final,$(BUILD)/fill.odb),$(BUILD)/final.def,$(BACKEND_OPENROAD) flow/final.tcl)

gds: final
	@$(call run_stage,gds,flow/stream_gds.py $(BUILD)/final.def,$(BUILD)/final.gds,klayout -zz -rd design=rse -rd def_file=$(BUILD)/final.def -rd gds_file=$(BUILD)/final.gds -r flow/stream_gds.py)

# The Liberty views are written one corner a session, and the abstract then gets its pins' antenna
# figures.
views: final
	@$(call run_stage,views,$(call stage_inputs,views,flow/extract.tcl flow/abstract_antenna.py $(BUILD)/final.odb),$(BUILD)/views/rse.lef,{ for view in slow typical fast abstract shift; do VIEW=$$view $(BACKEND_OPENROAD) flow/views.tcl || exit 1; done; $(BACKEND_OPENROAD) -python flow/abstract_antenna.py; })
