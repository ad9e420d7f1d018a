# Unit testbenches

unit_saved_goal := $(.DEFAULT_GOAL)
unit_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

UNIT_BUILD ?= $(unit_root)/build/unit
UNIT_JOBS ?= 2
UNIT_SEED ?= 1
UNIT_ARGS ?=
VERILATOR ?= verilator

# Two-state build with unknowns turned into random values, so that a read of
# an unwritten or unread macro word shows up as wrong data.
unit_flags := --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -j $(UNIT_JOBS)
unit_run_flags = +verilator+rand+reset+2 +verilator+seed+$(UNIT_SEED) $(UNIT_ARGS)

unit_benches := hash stream_in out_buffer compactor_nb3 compactor_nb4 compactor_nb5 macros

unit_hash_top := tb_hjt_hash
unit_hash_sources := tb/unit/tb_hjt_hash.sv rtl/hjt_hash.sv rtl/hjt_gf32_mul.sv

unit_stream_in_top := tb_hjt_stream_in
unit_stream_in_sources := tb/unit/tb_hjt_stream_in.sv rtl/hjt_stream_in.sv

unit_out_buffer_top := tb_hjt_out_buffer
unit_out_buffer_sources := tb/unit/tb_hjt_out_buffer.sv rtl/hjt_out_buffer.sv rtl/hjt_rf_128x64.sv \
  tb/macros/fakeregfile_128x64.v

unit_compactor_sources := tb/unit/tb_hjt_compactor.sv rtl/hjt_compactor.sv rtl/hjt_clock_gate.sv \
  tb/cells/ICGx1_ASAP7_75t_R.v

unit_compactor_nb3_top := tb_hjt_compactor
unit_compactor_nb3_sources := $(unit_compactor_sources)
unit_compactor_nb3_params := -GNUM_BANKS=3

unit_compactor_nb4_top := tb_hjt_compactor
unit_compactor_nb4_sources := $(unit_compactor_sources)
unit_compactor_nb4_params := -GNUM_BANKS=4

unit_compactor_nb5_top := tb_hjt_compactor
unit_compactor_nb5_sources := $(unit_compactor_sources)
unit_compactor_nb5_params := -GNUM_BANKS=5

unit_macros_top := tb_hjt_macros
unit_macros_sources := tb/unit/tb_hjt_macros.sv rtl/hjt_sram_256x128.sv tb/macros/fakeram_256x128.v \
  tb/macros/fakeregfile_128x64.v

# Build rule for one bench
define unit_build_rule
$(UNIT_BUILD)/$(1)/sim: $(addprefix $(unit_root)/,$(unit_$(1)_sources))
	@echo "unit: building $(1)"
	@mkdir -p $(UNIT_BUILD)/$(1)
	$(VERILATOR) $(unit_flags) $(unit_$(1)_params) --top-module $(unit_$(1)_top) \
	  -Mdir $(UNIT_BUILD)/$(1) -o sim $$^ > $(UNIT_BUILD)/$(1)/build.log 2>&1 \
	  || { tail -n 30 $(UNIT_BUILD)/$(1)/build.log; exit 1; }
endef

$(foreach bench,$(unit_benches),$(eval $(call unit_build_rule,$(bench))))

.PHONY: unit unit-build

unit-build: $(foreach bench,$(unit_benches),$(UNIT_BUILD)/$(bench)/sim)

# Run every bench and count the closing lines
unit: unit-build
	@passed=0; failed=0; \
	for bench in $(unit_benches); do \
	  echo "unit: running $$bench"; \
	  $(UNIT_BUILD)/$$bench/sim $(unit_run_flags) > $(UNIT_BUILD)/$$bench/run.log 2>&1; \
	  grep -E '^[a-z_]+: ' $(UNIT_BUILD)/$$bench/run.log | sed 's/^/  /'; \
	  if grep -qx 'UNIT PASS' $(UNIT_BUILD)/$$bench/run.log; then \
	    echo "unit: $$bench PASS"; passed=$$((passed + 1)); \
	  else \
	    grep -E '^ERROR|UNIT FAIL|%Error' $(UNIT_BUILD)/$$bench/run.log | head -n 10 | sed 's/^/  /'; \
	    echo "unit: $$bench FAIL"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.DEFAULT_GOAL := $(unit_saved_goal)
