# CLOCK TREE, ROUTING AND GDS
# The release's back-end stages and settings on the derivative's placement, in a folder of its
# own, whose paths l3/backend.mk sets. The sign-off configuration reads the final DEF and GDS of
# this variant.
l3_backend = $(call l3_layout,$(L3_BACKEND_DIR),FLOW_VARIANT=backend $(BACKEND_SETTINGS) $(1))

.PHONY: l3-cts l3-route l3-gds l3-final

$(L3_BACKEND_RESULTS)/3_place.odb: $(L3_FLOW_RESULTS)/3_place.odb
	@mkdir -p $(L3_BACKEND_RESULTS)
	cp $(L3_FLOW_RESULTS)/3_place.odb $(L3_FLOW_RESULTS)/3_place.sdc $(L3_FLOW_RESULTS)/1_2_yosys.v \
	  $(L3_FLOW_RESULTS)/1_2_yosys.sdc $(L3_BACKEND_RESULTS)/

$(L3_BACKEND_RESULTS)/cts_settings.sha256: FORCE
	$(call stamp,$(FLOW_ROOT)/flow/cts.tcl $(FLOW_ROOT)/flow/post_cts.tcl $(FLOW_ROOT)/tools/layout_options.mk $(L3_LAYOUT_CONFIG) $(FLOW_ROOT)/constraints/aoa_flow.sdc,$(CTS_SETTINGS))

$(L3_BACKEND_RESULTS)/4_cts.odb: $(L3_BACKEND_RESULTS)/3_place.odb $(L3_BACKEND_RESULTS)/cts_settings.sha256
	@date +%s > $(L3_BACKEND_RESULTS)/cts.start
	$(call l3_backend,do-cts)
	@echo "clock tree: $$(( $$(date +%s) - $$(cat $(L3_BACKEND_RESULTS)/cts.start) )) s" | tee $(L3_BACKEND_RESULTS)/cts.runtime

l3-cts: $(L3_BACKEND_RESULTS)/4_cts.odb

$(L3_BACKEND_RESULTS)/route_settings.sha256: FORCE
	$(call stamp,$(FLOW_ROOT)/flow/route.tcl $(FLOW_ROOT)/flow/route_reports.tcl,$(ROUTE_SETTINGS))

$(L3_BACKEND_RESULTS)/5_route.odb: $(L3_BACKEND_RESULTS)/4_cts.odb $(L3_BACKEND_RESULTS)/route_settings.sha256
	@date +%s > $(L3_BACKEND_RESULTS)/route.start
	$(call l3_backend,do-5_1_grt)
	$(l3_route_ready)
	$(call l3_backend,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@echo "routing: $$(( $$(date +%s) - $$(cat $(L3_BACKEND_RESULTS)/route.start) )) s" | tee $(L3_BACKEND_RESULTS)/route.runtime

l3-route: $(L3_BACKEND_RESULTS)/5_route.odb

$(L3_BACKEND_RESULTS)/6_final.gds: $(L3_BACKEND_RESULTS)/5_route.odb
	$(call l3_backend,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

l3-gds: $(L3_BACKEND_RESULTS)/6_final.gds

l3-final: $(L3_BACKEND_RESULTS)/6_final.gds
	@$(call clock_report,$(L3_BACKEND_RESULTS)/6_final.def,$(L3_BACKEND_RESULTS)/6_final.spef,$(L3_BACKEND_REPORTS)/clock)
	$(PYTHON) $(FLOW_ROOT)/scripts/slvt_share.py $(L3_BACKEND_RESULTS)/6_final.v
	@echo "final layout: $(L3_BACKEND_RESULTS)/6_final.def $(L3_BACKEND_RESULTS)/6_final.gds"
