# PATHS
L3_JACOBI     := $(L3_DIR)/jacobi
L3_JACOBI_SIM := 3

.PHONY: l3-jacobi-table-check l3-jacobi-table-check-fails l3-jacobi-bench l3-jacobi-bench-fails

# TABLE
# $(call l3_table_compare,PACKAGE) passes when the three-lane generator writes PACKAGE exactly.
define l3_table_compare
	@if cmp -s $(L3_JACOBI)/table/aoa_jacobi_sched_pkg.sv $(1); then \
	  echo "l3-jacobi-table-check: the generator writes $(notdir $(1)) exactly"; \
	else \
	  diff $(1) $(L3_JACOBI)/table/aoa_jacobi_sched_pkg.sv | head -6; \
	  echo "l3-jacobi-table-check: $(1) differs from the generator's table"; exit 1; \
	fi
endef

$(L3_JACOBI)/table/aoa_jacobi_sched_pkg.sv: $(L3_SRC)/applied
	@mkdir -p $(dir $@)
	cd $(L3_SRC) && $(PYTHON) scripts/gen_jacobi_schedule_l3.py --self-test --out $@.new > $(L3_JACOBI)/table/generator.log
	@grep -v '^self-test' $(L3_JACOBI)/table/generator.log; echo "$$(grep -c caught $(L3_JACOBI)/table/generator.log) corruptions caught"
	@mv $@.new $@

l3-jacobi-table-check: $(L3_JACOBI)/table/aoa_jacobi_sched_pkg.sv
	$(call l3_table_compare,$(L3_SRC)/rtl/aoa_jacobi_sched_pkg.sv)

# One word of the table changed by a bit must fail the same comparison.
l3-jacobi-table-check-fails: $(L3_JACOBI)/table/aoa_jacobi_sched_pkg.sv
	cp $(L3_SRC)/rtl/aoa_jacobi_sched_pkg.sv $(L3_JACOBI)/table/corrupt_pkg.sv
	@$(PYTHON) -c "import sys; p = sys.argv[1]; s = open(p).read(); i = s.index(\"8'd5: return\"); \
	  j = s.index(\"'h\", i) + 2; s = s[:j] + '%x' % (int(s[j], 16) ^ 1) + s[j + 1:]; open(p, 'w').write(s)" \
	  $(L3_JACOBI)/table/corrupt_pkg.sv
	@if $(MAKE) --no-print-directory -s l3-jacobi-compare L3_COMPARE=$(L3_JACOBI)/table/corrupt_pkg.sv; then \
	  echo "l3-jacobi-table-check-fails: a corrupted table passed the check"; exit 1; \
	else \
	  echo "l3-jacobi-table-check-fails: the corrupted table fails the check, as it must"; \
	fi

.PHONY: l3-jacobi-compare
l3-jacobi-compare: $(L3_JACOBI)/table/aoa_jacobi_sched_pkg.sv
	$(call l3_table_compare,$(L3_COMPARE))

# UNIT BENCHES
# The copy's own Makefile finds the macro model under ROOT, so ROOT is a folder of links to the
# derivative's sources and the macro models.
L3_JACOBI_ROOT := $(L3_JACOBI)/root
L3_JACOBI_RTL   = $(FLOW_ROOT)/macros/fakeregfile_128x64.v $(FLOW_ROOT)/tb/models/ICGx1_ASAP7_75t_L.v \
                  $(addprefix $(1)/rtl/,aoa_clock_gate.sv aoa_rf_128x64.sv aoa_jacobi_sched_pkg.sv \
                    aoa_angle_unit.sv aoa_rot_dirs.sv aoa_rot_lane.sv aoa_jacobi.sv)

# $(call l3_verilate,OUT_DIR,TOP,FILES) builds a bench with the unit's own options.
define l3_verilate
	verilator --binary --timing --assert -Wno-fatal -Wno-WIDTH -j $(L3_JACOBI_SIM) \
	  --top-module $(2) --Mdir $(1) -o V$(2) $(3) > $(1).log 2>&1 || (tail -20 $(1).log; exit 1)
endef

$(L3_JACOBI_ROOT)/linked: $(L3_SRC)/applied
	rm -rf $(L3_JACOBI_ROOT) && mkdir -p $(L3_JACOBI_ROOT)
	for part in rtl scripts model tb; do ln -s $(L3_SRC)/$$part $(L3_JACOBI_ROOT)/$$part; done
	ln -s $(FLOW_ROOT)/macros $(L3_JACOBI_ROOT)/macros
	@touch $@

# The locked bench at three lanes, the same vectors through the two-lane unit of release 1.4, and
# a job with sequencer vectoring requests offered in every cycle.
l3-jacobi-bench: $(L3_JACOBI_ROOT)/linked
	$(MAKE) --no-print-directory -C $(L3_SRC)/tb/unit/jacobi run ROOT=$(L3_JACOBI_ROOT) \
	  BUILD=$(L3_JACOBI)/bench THREADS=$(L3_JACOBI_SIM) > $(L3_JACOBI)/bench.log 2>&1 || \
	  (grep -v '^%Warning\|^ ' $(L3_JACOBI)/bench.log | tail -30; exit 1)
	@grep -v '^-\|^%\|^ \|^c++\|^make\|^verilator\|^python3\|^mkdir\|^diff\|^rm \|self-test\|Vjacobi_tb\|^\s' \
	  $(L3_JACOBI)/bench.log
	diff -r -q $(L3_BASE_SRC)/model $(L3_SRC)/model
	@mkdir -p $(L3_JACOBI)/two_lanes
	$(call l3_verilate,$(L3_JACOBI)/two_lanes/sim,jacobi_tb,$(call L3_JACOBI_RTL,$(L3_BASE_SRC)) \
	  $(L3_BASE_SRC)/tb/unit/jacobi/jacobi_tb.sv)
	$(L3_JACOBI)/two_lanes/sim/Vjacobi_tb +vectors=$(L3_JACOBI)/bench/vectors > $(L3_JACOBI)/two_lanes/run.log 2>&1 || \
	  (tail -20 $(L3_JACOBI)/two_lanes/run.log; exit 1)
	@grep -v '^-' $(L3_JACOBI)/two_lanes/run.log | sed 's/^/two lanes: /'
	@mkdir -p $(L3_JACOBI)/share
	$(call l3_verilate,$(L3_JACOBI)/share/sim,jacobi_share_tb,$(call L3_JACOBI_RTL,$(L3_SRC)) \
	  $(L3_SRC)/tb/unit/jacobi/jacobi_share_tb.sv)
	@for name in job4 special; do \
	  $(L3_JACOBI)/share/sim/Vjacobi_share_tb +vectors=$(L3_JACOBI)/bench/vectors +case=$$name \
	    > $(L3_JACOBI)/share/$$name.log 2>&1 || { tail -20 $(L3_JACOBI)/share/$$name.log; exit 1; }; \
	  grep -v '^-' $(L3_JACOBI)/share/$$name.log | sed "s/^/$$name with requests: /"; \
	done

# The three-lane bench on a table with two neighbouring writes of macro 1 swapped, and the sharing bench on a
# unit that takes sequencer requests over its own, must both fail.
l3-jacobi-bench-fails: l3-jacobi-bench
	@mkdir -p $(L3_JACOBI)/fails/rtl
	cp $(L3_SRC)/rtl/*.sv $(L3_JACOBI)/fails/rtl/
	$(PYTHON) -c "import sys; sys.path.insert(0, '$(L3_SRC)/scripts'); import gen_jacobi_schedule_l3 as g; \
	  s = g.Schedule(g.Template(g.PERIOD, g.ORDER, g.LEFT_CYCLES)); \
	  c = [n for n in range(s.period - 1) if 'wr1' in s.rows[n] and 'wr1' in s.rows[n + 1]][0]; \
	  s.rows[c]['wr1'], s.rows[c + 1]['wr1'] = s.rows[c + 1]['wr1'], s.rows[c]['wr1']; \
	  g.emit(s, '$(L3_JACOBI)/fails/rtl/aoa_jacobi_sched_pkg.sv', 'a corruption')"
	$(call l3_verilate,$(L3_JACOBI)/fails/table_sim,jacobi_tb,$(call L3_JACOBI_RTL,$(L3_JACOBI)/fails) \
	  $(L3_SRC)/tb/unit/jacobi/jacobi_tb.sv)
	@if $(L3_JACOBI)/fails/table_sim/Vjacobi_tb +vectors=$(L3_JACOBI)/bench/vectors > $(L3_JACOBI)/fails/table.log 2>&1; then \
	  echo "l3-jacobi-bench-fails: the bench passed a corrupted table"; exit 1; \
	fi
	@grep -m 3 ERROR $(L3_JACOBI)/fails/table.log; grep "jacobi_tb:" $(L3_JACOBI)/fails/table.log
	cp $(L3_SRC)/rtl/aoa_jacobi_sched_pkg.sv $(L3_JACOBI)/fails/rtl/
	sed -i 's/assign seq_vec_ready = seq_vec_valid \&\& !cmp_valid_q;/assign seq_vec_ready = seq_vec_valid;/' \
	  $(L3_JACOBI)/fails/rtl/aoa_jacobi.sv
	@! cmp -s $(L3_JACOBI)/fails/rtl/aoa_jacobi.sv $(L3_SRC)/rtl/aoa_jacobi.sv
	$(call l3_verilate,$(L3_JACOBI)/fails/share_sim,jacobi_share_tb,$(call L3_JACOBI_RTL,$(L3_JACOBI)/fails) \
	  $(L3_SRC)/tb/unit/jacobi/jacobi_share_tb.sv)
	@if $(L3_JACOBI)/fails/share_sim/Vjacobi_share_tb +vectors=$(L3_JACOBI)/bench/vectors > $(L3_JACOBI)/fails/share.log 2>&1; then \
	  echo "l3-jacobi-bench-fails: the sharing bench passed a unit without priority"; exit 1; \
	fi
	@grep -m 3 "ERROR\|Error\|error" $(L3_JACOBI)/fails/share.log
	@echo "l3-jacobi-bench-fails: both benches fail on their bad inputs, as they must"
