# sign-off of every level and the project's own checks across the levels, outside CI

# signoff writes each level's run to build/signoff/NAME, where the top's levels check reads it
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= $(THREADS)
SCRIPT_THREADS ?= 2
SCRIPTS_OUT := $(BUILD)/scripts
STA := sta -no_splash -exit -threads $(SCRIPT_THREADS)

# flat timing of both levels, one sta session for each mode and corner; FLAT_LEVEL=gstm_bank_group
# times the partition alone, and SIGNOFF_OUT may name other outputs laid out as signoff's
FLAT_LEVEL ?= $(TOP)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_OUT := $(SCRIPTS_OUT)/flat
FLAT_SUMMARY := $(FLAT_OUT)/$(FLAT_LEVEL).summary.txt

# $(call flat_sessions,modes): run each session, and mark one that stopped without a result
define flat_sessions
mkdir -p $(FLAT_OUT); \
for mode in $(1); do \
  for corner in $(FLAT_CORNERS); do \
    session=$(FLAT_LEVEL)_$${mode}_$$corner; \
    echo "flat timing: $$session"; \
    rm -f $(FLAT_OUT)/$$session.txt; \
    LEVEL=$(FLAT_LEVEL) MODE=$$mode CORNER=$$corner SIGNOFF_OUT=$(SIGNOFF_OUT) RESULTS=$(FLAT_OUT) \
      timeout 3h $(STA) scripts/flat_timing.tcl > $(FLAT_OUT)/$$session.log 2>&1 || true; \
    grep -q '^result' $(FLAT_OUT)/$$session.txt 2>/dev/null || \
      printf 'fail\t$(FLAT_LEVEL)\t%s\t%s\tthe session stopped, see %s\nresult\t$(FLAT_LEVEL)\t%s\t%s\tFAIL\n' \
        $$mode $$corner $$session.log $$mode $$corner >> $(FLAT_OUT)/$$session.txt; \
  done; \
done
endef

flat_files = $(foreach mode,$(1),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(FLAT_LEVEL)_$(mode)_$(corner).txt))

# rows of a session's results, the first four fields aligned
FLAT_TABLE := awk -F '\t' '{ printf "%-12s %-15s %-5s %-2s ", $$1, $$2, $$3, $$4; \
  for (i = 5; i <= NF; i++) printf "%s%s", $$i, (i < NF ? "  " : "\n") }'

flat-timing:
	@$(call flat_sessions,$(FLAT_MODES))
	@cat $(call flat_files,$(FLAT_MODES)) | $(FLAT_TABLE) > $(FLAT_SUMMARY)
	@grep -E '^(setup|hold|fail|result) ' $(FLAT_SUMMARY)
	@! grep -qE '^result .* FAIL$$' $(FLAT_SUMMARY)

# clock arrival at the port registers of both levels, from the functional sessions; with
# FLAT_REUSE=1 it reads the sessions that flat-timing left
clock-report:
	@if [ -z "$(FLAT_REUSE)" ]; then $(call flat_sessions,func); fi
	@cat $(call flat_files,func) | grep -E '^(clock|fail)' | grep -vE '^fail.*(setup|hold|sensor):' \
	  | $(FLAT_TABLE) > $(SCRIPTS_OUT)/clocks.txt
	@cat $(SCRIPTS_OUT)/clocks.txt
	@for corner in $(FLAT_CORNERS); do \
	  grep -qE "^clock +$(FLAT_LEVEL) +func +$$corner +all " $(SCRIPTS_OUT)/clocks.txt \
	    || { echo "FAIL no clock arrivals at $$corner"; exit 1; }; \
	done
	@! grep -qE '^fail .*(clocks|link|parasitics|missing|stopped)' $(SCRIPTS_OUT)/clocks.txt

# the static drop of each level against the plan's split of the limit
ir-split:
	python3 scripts/ir_split.py --signoff $(SIGNOFF_OUT) --summary $(SCRIPTS_OUT)/ir_split.txt

# the floorplan check on the routed databases
check-floorplan-final-gstm_bank_group: $(BUILD)/gstm_bank_group/6_final.odb
	$(CHECK_PYTHON) scripts/check_floorplan.py -- --level gstm_bank_group --stage final $<

check-floorplan-final-gstm: $(BUILD)/gstm/6_final.odb $(BUILD)/gstm_bank_group/6_final.odb
	$(CHECK_PYTHON) scripts/check_floorplan.py -- --level gstm --stage final \
	  --partition $(BUILD)/gstm_bank_group/6_final.odb $<

check-floorplan-final: check-floorplan-final-gstm_bank_group check-floorplan-final-gstm

# every script above must fail on its planted case
signoff-script-faults:
	BUILD=$(BUILD) SIGNOFF_OUT=$(SIGNOFF_OUT) STA="$(STA)" tests/run_signoff_script_faults.sh

.PHONY: flat-timing clock-report ir-split check-floorplan-final-gstm_bank_group \
  check-floorplan-final-gstm check-floorplan-final signoff-script-faults

# Every level from its sources to GDS and the hand-off views, signoff on the partition and then
# the top, then the project's checks. Each step runs whatever failed before it, and the target
# fails at the end if any step did, so one run lists all of the next work.
SIGNOFF_STEPS := \
  $(PARTITION)-final $(PARTITION)-abstract $(TOP)-final handoff \
  signoff-$(PARTITION) signoff-$(TOP) \
  flat-timing clock-report ir-split \
  check-floorplan check-floorplan-final \
  scan-sim-$(PARTITION) scan-sim-$(TOP) check-fourstate

signoff-$(PARTITION) signoff-$(TOP): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS)

signoff:
	@mkdir -p $(SCRIPTS_OUT)
	@rm -f $(SCRIPTS_OUT)/signoff.txt
	@for step in $(SIGNOFF_STEPS); do \
	  extra=; [ $$step = clock-report ] && extra=FLAT_REUSE=1; \
	  if $(MAKE) --no-print-directory $$step $$extra; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$step" | tee -a $(SCRIPTS_OUT)/signoff.txt; \
	done
	@echo "make signoff:"; cat $(SCRIPTS_OUT)/signoff.txt
	@! grep -q '^FAIL' $(SCRIPTS_OUT)/signoff.txt

.PHONY: signoff signoff-$(PARTITION) signoff-$(TOP)
