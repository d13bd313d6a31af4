# Test entry of the whole top, checked from inside: the top bench's entry_wipe run
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/entry_wipe
VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -O2 --timescale 1ns/1ps
DESIGN := $(shell python3 -c "import json; d = json.load(open('$(ROOT)/designs/mee_top.json')); print(' '.join(d['files']))")
BENCH := $(shell python3 -c "import json; d = json.load(open('$(ROOT)/designs/mee_top.json')); print(' '.join(d['bench']['files']))")
SOURCES := $(addprefix $(ROOT)/,$(DESIGN) $(BENCH) tests/xcheck/ICGx1_ASAP7_75t_R.sv)
SEEDS := 11 12 13

.PHONY: all
all: $(BUILD)/Ventry_wipe_tb
	@for seed in $(SEEDS); do \
	  (cd $(ROOT) && $(BUILD)/Ventry_wipe_tb +test=entry_wipe +seed=$$seed +period_ns=1.0) > $(BUILD)/seed$$seed.log 2>&1; \
	  grep -q '^BENCH PASS' $(BUILD)/seed$$seed.log && grep -qx 'ENTRY WIPE PASS' $(BUILD)/seed$$seed.log \
	    || { grep -E 'ERROR|FAIL|entry_wipe:' $(BUILD)/seed$$seed.log | head -40; exit 1; }; \
	  grep 'entry_wipe:' $(BUILD)/seed$$seed.log; \
	  echo "entry_wipe seed $$seed: PASS"; \
	done

$(BUILD)/Ventry_wipe_tb: entry_wipe_tb.sv $(SOURCES)
	@mkdir -p $(BUILD)
	@$(VERILATOR) --top-module entry_wipe_tb -Mdir $(BUILD) $(SOURCES) entry_wipe_tb.sv > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; exit 1; }
