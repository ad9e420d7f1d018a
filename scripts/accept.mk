# Timing ECO acceptance

ECO1000_BEFORE ?= $(abspath $(or $(BUILD),build)/eco-1000/round0/timing)
ECO1000_AFTER ?= $(abspath $(or $(BUILD),build)/signoff/hjt_slice_1000)
ECO1000_OUT ?= $(or $(BUILD),build)/eco-1000
ECO_ACCEPT_HOLD_NS ?= 0.010
ECO_ACCEPT_SETUP_NS ?= 0.0
ECO_ACCEPT_SCRIPT ?= scripts/eco_accept.py

.PHONY: eco-accept-1000 eco-accept-selftest

# Compare every end of the 1 GHz bin of release 1.4 with its start
# The record is written pass or fail, and its last line gives the verdict.
eco-accept-1000:
	@mkdir -p $(ECO1000_OUT)
	@rm -f $(ECO1000_OUT)/accept.tsv $(ECO1000_OUT)/accept.txt
	@set -o pipefail; python3 -u $(ECO_ACCEPT_SCRIPT) --before $(ECO1000_BEFORE) --after $(ECO1000_AFTER) \
	    --labels 1.3,1.4 --hold $(ECO_ACCEPT_HOLD_NS) --setup $(ECO_ACCEPT_SETUP_NS) \
	    --out $(ECO1000_OUT)/accept.tsv 2>&1 | tee $(ECO1000_OUT)/accept.txt

# Compare every end of each bin of release 1.5 with its start
# The 820 MHz bin of release 1.3 is timed for this by the sign-off's slack
# check alone, and the 1 GHz bin of release 1.4 by the last round of its ECO.
ECO15_BEFORE ?= $(abspath $(or $(BUILD),build)/eco-1.5-work/slack-1.3)
ECO15_AFTER ?= $(abspath $(or $(BUILD),build)/signoff/hjt_slice)
ECO15_1000_BEFORE = $(abspath $(or $(BUILD),build)/eco-1000/$(SPEED_LAST)/timing)
ECO15_1000_AFTER ?= $(abspath $(or $(BUILD),build)/signoff/hjt_slice_1000)
ECO15_SLACK_JOBS ?= 4

.PHONY: slack-1.3 eco-accept-1.5 eco-accept-1.5-1000

slack-1.3:
	rm -rf $(ECO15_BEFORE)
	@mkdir -p $(dir $(ECO15_BEFORE))
	start=$$SECONDS; signoff run signoff/hjt_slice.toml --only slack -j $(ECO15_SLACK_JOBS) --out $(ECO15_BEFORE) \
	    -D eco=$(abspath $(or $(BUILD),build)/eco-1.3) > $(ECO15_BEFORE).log 2>&1; status=$$?; tail -3 $(ECO15_BEFORE).log; \
	    echo "slack-1.3: sign-off exit $$status after $$((SECONDS - start)) s"; [ $$status -le 1 ]

eco-accept-1.5:
	@rm -f $(or $(BUILD),build)/eco-1.5/accept.tsv $(or $(BUILD),build)/eco-1.5/accept.txt
	@set -o pipefail; python3 -u $(ECO_ACCEPT_SCRIPT) --before $(ECO15_BEFORE) --after $(ECO15_AFTER) \
	    --labels 1.3,1.5 --hold $(ECO_ACCEPT_HOLD_NS) --setup $(ECO_ACCEPT_SETUP_NS) \
	    --out $(or $(BUILD),build)/eco-1.5/accept.tsv 2>&1 | tee $(or $(BUILD),build)/eco-1.5/accept.txt

eco-accept-1.5-1000:
	@rm -f $(or $(BUILD),build)/eco-1.5-1000/accept.tsv $(or $(BUILD),build)/eco-1.5-1000/accept.txt
	@set -o pipefail; python3 -u $(ECO_ACCEPT_SCRIPT) --before $(ECO15_1000_BEFORE) --after $(ECO15_1000_AFTER) \
	    --labels 1.4,1.5 --hold $(ECO_ACCEPT_HOLD_NS) --setup $(ECO_ACCEPT_SETUP_NS) \
	    --out $(or $(BUILD),build)/eco-1.5-1000/accept.tsv 2>&1 | tee $(or $(BUILD),build)/eco-1.5-1000/accept.txt

# Selftest on plants in copies of one sign-off run
# The run is paired with itself, so every end keeps its slack and only the
# plant can fail the acceptance. A plant links the timing tables of the run
# and copies only the table that it changes.
ECO_ACCEPT_BASE ?= $(or $(BUILD),build)/eco/round0/timing
ECO_ACCEPT_WORK ?= $(or $(BUILD),build)/eco-accept-selftest

eco_accept_table = $(ECO_ACCEPT_WORK)/$(1)/timing/$(2)/sta.tsv
eco_accept_source = $(abspath $(ECO_ACCEPT_BASE))/timing/$(1)/sta.tsv

# Link the run into a plant folder, with a copy of its report
eco_accept_tree = echo "eco-accept-selftest: planting $(1)"; rm -rf $(ECO_ACCEPT_WORK)/$(1) && \
    mkdir -p $(ECO_ACCEPT_WORK)/$(1) && cp $(ECO_ACCEPT_BASE)/report.json $(ECO_ACCEPT_WORK)/$(1)/ && \
    for table in func/SS func/FF shift/SS shift/FF; do \
        mkdir -p $(ECO_ACCEPT_WORK)/$(1)/timing/$$table && \
        ln -s $(call eco_accept_source,$$table) $(call eco_accept_table,$(1),$$table) || exit 1; \
    done

# Replace the link of one table by a changed copy, and make sure it changed
eco_accept_rewrite = rm $(call eco_accept_table,$(1),$(2)) && \
    $(3) $(call eco_accept_source,$(2)) > $(call eco_accept_table,$(1),$(2)) && \
    ! cmp -s $(call eco_accept_source,$(2)) $(call eco_accept_table,$(1),$(2)) \
    || { echo "eco-accept-selftest: FAIL, the $(1) plant left $(2) as it was"; exit 1; }

# Set the slack of the first end of one check in a table
eco_accept_slack = awk -F'\t' -v OFS='\t' '!done && $$1 == "slack" && $$3 == "$(1)" { $$5 = "$(2)"; done = 1 } 1'

# Edit the copied report with a line of Python on its JSON
eco_accept_json = python3 -c 'import json, sys; path = sys.argv[1]; report = json.load(open(path)); \
    slack = report["checks"]["slack"]; figures = report["figures"]; $(2); \
    json.dump(report, open(path, "w"), indent=1)' $(ECO_ACCEPT_WORK)/$(1)/report.json

# Run the acceptance on a plant and expect its exit code and its one reason
eco_accept_expect = python3 $(ECO_ACCEPT_SCRIPT) --before $(ECO_ACCEPT_BASE) --after $(ECO_ACCEPT_WORK)/$(1) \
    > $(ECO_ACCEPT_WORK)/$(1).log 2>&1; code=$$?; verdict=$$(tail -1 $(ECO_ACCEPT_WORK)/$(1).log); \
    if [ $$code -ne $(2) ] || ! grep -qF -- '$(3)' <<< "$$verdict" || grep -qF ';' <<< "$$verdict"; then \
        echo "eco-accept-selftest: FAIL, $(1) ended with exit $$code, expected $(2) and '$(3)'"; \
        tail -5 $(ECO_ACCEPT_WORK)/$(1).log; exit 1; \
    fi; echo "eco-accept-selftest: $(1) exit $$code: $$verdict"

eco-accept-selftest:
	@test -f $(ECO_ACCEPT_BASE)/report.json || { echo "eco-accept-selftest: FAIL, no $(ECO_ACCEPT_BASE), run make eco first"; exit 1; }
	@mkdir -p $(ECO_ACCEPT_WORK)

# Pass the run unchanged
	@$(call eco_accept_tree,clean)
	@$(call eco_accept_expect,clean,0,eco-accept: PASS)

# Plant one hold end at 5 ps in func at FF, with the figure to match
	@$(call eco_accept_tree,hold)
	@$(call eco_accept_rewrite,hold,func/FF,$(call eco_accept_slack,hold,0.005000))
	@$(call eco_accept_json,hold,figures["hold_slack_func_FF_ns"] = 0.005)
	@$(call eco_accept_expect,hold,1,hold at FF in func is 5.000 ps)

# Plant one output hold end at 4 ps in shift at SS, with the item and the
# figure to match, since the figure is the worst of every hold end
	@$(call eco_accept_tree,output)
	@$(call eco_accept_rewrite,output,shift/SS,$(call eco_accept_slack,output hold,0.004000))
	@$(call eco_accept_json,output,[item.update(text="0.004 ns") for item in slack["items"] if item["name"] == "output_hold/shift/SS"]; figures["hold_slack_shift_SS_ns"] = 0.004)
	@$(call eco_accept_expect,output,1,output hold at SS in shift is 4.000 ps)

# Plant one setup end at -2 ps in shift at SS, with the figure to match
	@$(call eco_accept_tree,setup)
	@$(call eco_accept_rewrite,setup,shift/SS,$(call eco_accept_slack,setup,-0.002000))
	@$(call eco_accept_json,setup,figures["setup_slack_shift_SS_ns"] = -0.002)
	@$(call eco_accept_expect,setup,1,setup at SS in shift is -2.000 ps)

# Fail the slack check of the report alone
	@$(call eco_accept_tree,status)
	@$(call eco_accept_json,status,slack["status"] = "fail")
	@$(call eco_accept_expect,status,1,the slack check on 1.4 is fail)

# Move a figure 1 ps away from its table
	@$(call eco_accept_tree,figure)
	@$(call eco_accept_json,figure,figures["setup_slack_func_SS_ns"] += 0.001)
	@$(call eco_accept_expect,figure,1,the worst setup at SS in func of 1.4 is)

# Drop the first hold end in shift at FF
	@$(call eco_accept_tree,missing)
	@$(call eco_accept_rewrite,missing,shift/FF,awk -F'\t' '!done && $$1 == "slack" && $$3 == "hold" { done = 1; next } 1')
	@$(call eco_accept_expect,missing,1,1 hold end at FF in shift of 1.3 missing from 1.4)

# Cut a table short inside its first hold line
	@$(call eco_accept_tree,cut)
	@$(call eco_accept_rewrite,cut,func/SS,head -c $$(( $$(grep -b -m1 -P '^slack\tmin\thold\t' $(call eco_accept_source,func/SS) | cut -d: -f1) + 20 )))
	@$(call eco_accept_expect,cut,2,is cut short in line)

# Garble the slack of one output setup end
	@$(call eco_accept_tree,garbled)
	@$(call eco_accept_rewrite,garbled,func/FF,$(call eco_accept_slack,output setup,0.4x))
	@$(call eco_accept_expect,garbled,2,cannot parse line)

# Leave out every output hold end of one table
	@$(call eco_accept_tree,section)
	@$(call eco_accept_rewrite,section,func/FF,grep -v -P '^slack\tmin\toutput hold\t')
	@$(call eco_accept_expect,section,2,has no output_hold ends)

# Remove one table
	@$(call eco_accept_tree,table)
	@rm $(call eco_accept_table,table,shift/SS)
	@$(call eco_accept_expect,table,2,cannot read)

# Remove one figure from the report
	@$(call eco_accept_tree,nofigure)
	@$(call eco_accept_json,nofigure,figures.pop("hold_slack_shift_FF_ns"))
	@$(call eco_accept_expect,nofigure,2,has no figure hold_slack_shift_FF_ns)

	@echo "eco-accept-selftest: PASS, the run passes and each of 11 plants fails with its own reason"
