# Spare cell report of releases 1.2 to 1.5

SPARE_DB ?= $(abspath $(or $(BUILD),build)/eco-1.2/hjt_slice.odb)
SPARE_REPORT ?= $(abspath $(or $(BUILD),build)/eco-1.2/spare_report.txt)
SPARE_SELFTEST ?= $(dir $(abspath $(SPARE_REPORT)))spare_selftest
SPARE_MAX_DISTANCE ?= 30
SPARE_THREADS ?= 4

# List of the spares that a change takes, none for release 1.2
SPARE_USED ?=
SPARE_DB_13 ?= $(abspath $(or $(BUILD),build)/eco-1.3/hjt_slice.odb)
SPARE_USED_13 ?= $(abspath $(or $(BUILD),build)/eco-1.3/used_spares.txt)
SPARE_REPORT_13 ?= $(abspath $(or $(BUILD),build)/eco-1.3/spare_report.txt)
SPARE_DB_1000 ?= $(abspath $(or $(BUILD),build)/eco-1000/hjt_slice.odb)
SPARE_USED_1000 ?= $(abspath $(or $(BUILD),build)/eco-1000/used_spares.txt)
SPARE_REPORT_1000 ?= $(abspath $(or $(BUILD),build)/eco-1000/spare_report.txt)
SPARE_DB_15 ?= $(abspath $(or $(BUILD),build)/eco-1.5/hjt_slice.odb)
SPARE_USED_15 ?= $(abspath $(or $(BUILD),build)/eco-1.5/used_spares.txt)
SPARE_REPORT_15 ?= $(abspath $(or $(BUILD),build)/eco-1.5/spare_report.txt)
SPARE_DB_15_1000 ?= $(abspath $(or $(BUILD),build)/eco-1.5-1000/hjt_slice.odb)
SPARE_USED_15_1000 ?= $(abspath $(or $(BUILD),build)/eco-1.5-1000/used_spares.txt)
SPARE_REPORT_15_1000 ?= $(abspath $(or $(BUILD),build)/eco-1.5-1000/spare_report.txt)

# Faults of the selftest, each with the check that must name its target
SPARE_PLANTS := untie_input:tied output_loaded:unloaded remove_group:groups dont_touch:dont_touch \
    d_high:flop_d clock_tie:flop_clock clock_gated:flop_clock clock_axil:flop_clock se_tie:flop_scan_enable \
    chain_drop:chain chain_join:chain_limit distance:distance moved_used:distance channel:channel \
    unlisted:unlisted tie_net:tie_nets used_tied:used used_flop:used list_kind:used_list none:none

# Run the report: report file, plant
spare_run = SPARE_DB=$(abspath $(SPARE_DB)) SPARE_USED=$(if $(SPARE_USED),$(abspath $(SPARE_USED))) \
    SPARE_REPORT=$(1) SPARE_PLANT=$(2) \
    SPARE_MAX_DISTANCE=$(SPARE_MAX_DISTANCE) SCAN_CHAIN_LIMIT=$(or $(SCAN_CHAIN_LIMIT),1000) \
    laypnr -threads $(SPARE_THREADS) -exit $(CURDIR)/scripts/spare_report.tcl

spare_need_db = if [ ! -f $(SPARE_DB) ]; then echo "$(1): FAIL, no database $(SPARE_DB)"; exit 1; fi

.PHONY: spare-report spare-report-selftest spare-report-1.3 spare-report-1.3-selftest \
    spare-report-1000 spare-report-1000-selftest spare-report-1.5 spare-report-1.5-selftest \
    spare-report-1.5-1000 spare-report-1.5-1000-selftest

spare-report:
	@$(call spare_need_db,spare-report)
	@mkdir -p $(dir $(SPARE_REPORT))
	@rm -f $(SPARE_REPORT)
	@$(call spare_run,$(abspath $(SPARE_REPORT)),) 2>&1 | tee $(basename $(SPARE_REPORT)).log \
	    | grep --line-buffered -E '^spare-report: |Error'; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] || [ ! -s $(SPARE_REPORT) ] || ! grep -q '^spare-report: PASS' $(basename $(SPARE_REPORT)).log; then \
	  echo "spare-report: failed with exit $$status, log in $(basename $(SPARE_REPORT)).log"; exit 1; fi

# Expect the clean database to pass and each plant to fail on its own check
# A plant counts only when its check names the planted target in a complete
# report, so that a crash or another check's failure does not pass for it.
spare-report-selftest:
	@$(call spare_need_db,spare-report-selftest)
	@mkdir -p $(SPARE_SELFTEST)
	@rm -f $(SPARE_SELFTEST)/*.txt $(SPARE_SELFTEST)/*.log
	@passed=0; failed=0; \
	echo "spare-report-selftest: clean run on $(SPARE_DB), used spares from $(or $(SPARE_USED),no list)"; \
	$(call spare_run,$(SPARE_SELFTEST)/clean.txt,) > $(SPARE_SELFTEST)/clean.log 2>&1; status=$$?; \
	verdict=$$(grep '^spare-report: PASS' $(SPARE_SELFTEST)/clean.log); \
	if [ $$status -eq 0 ] && [ -n "$$verdict" ]; then \
	  echo "spare-report-selftest: clean PASS ($${verdict#spare-report: })"; passed=$$((passed + 1)); \
	else \
	  echo "spare-report-selftest: clean FAIL, exit $$status: $$(grep -E '^spare-report: FAIL|Error' $(SPARE_SELFTEST)/clean.log | head -1)"; \
	  failed=$$((failed + 1)); \
	fi; \
	for item in $(SPARE_PLANTS); do \
	  plant=$${item%%:*}; check=$${item#*:}; log=$(SPARE_SELFTEST)/$$plant.log; \
	  $(call spare_run,$(SPARE_SELFTEST)/$$plant.txt,$$plant) > $$log 2>&1; status=$$?; \
	  target=$$(sed -n "s/^spare-report: plant $$plant on //p" $$log); \
	  if [ $$check = none ]; then \
	    found=$$(grep '^spare-report: FAIL, no spare cells' $$log); \
	  else \
	    found=$$(grep "^$$check: " $(SPARE_SELFTEST)/$$plant.txt 2>/dev/null | grep -F -- "$$target " | head -1); \
	  fi; \
	  if [ $$status -ne 0 ] && [ -n "$$target" ] && [ -n "$$found" ] && ! grep -q '^spare-report: PASS' $$log; then \
	    echo "spare-report-selftest: $$plant PASS, caught: $${found#spare-report: }"; passed=$$((passed + 1)); \
	  else \
	    echo "spare-report-selftest: $$plant FAIL, exit $$status and no $$check violation on $${target:-its target}, log in $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "spare-report-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run the report and its selftest on the 1.3 database with its list
spare-report-1.3 spare-report-1.3-selftest:
	@$(MAKE) --no-print-directory $(subst -1.3,,$@) SPARE_DB=$(SPARE_DB_13) SPARE_USED=$(SPARE_USED_13) \
	    SPARE_REPORT=$(SPARE_REPORT_13)

# Run the report and its selftest on the 1 GHz database of release 1.4 with its list
spare-report-1000 spare-report-1000-selftest:
	@$(MAKE) --no-print-directory $(subst -1000,,$@) SPARE_DB=$(SPARE_DB_1000) SPARE_USED=$(SPARE_USED_1000) \
	    SPARE_REPORT=$(SPARE_REPORT_1000)

# Run the report and its selftest on the 820 MHz database of release 1.5 with its list
spare-report-1.5 spare-report-1.5-selftest:
	@$(MAKE) --no-print-directory $(subst -1.5,,$@) SPARE_DB=$(SPARE_DB_15) SPARE_USED=$(SPARE_USED_15) \
	    SPARE_REPORT=$(SPARE_REPORT_15)

# Run the report and its selftest on the 1 GHz database of release 1.5 with its list
spare-report-1.5-1000 spare-report-1.5-1000-selftest:
	@$(MAKE) --no-print-directory $(subst -1.5-1000,,$@) SPARE_DB=$(SPARE_DB_15_1000) SPARE_USED=$(SPARE_USED_15_1000) \
	    SPARE_REPORT=$(SPARE_REPORT_15_1000)
