# Command lines of the simulator, included by the Makefile

SIMULATION_TIMEOUT ?= 300

# $(call reset_x_simulation,FOLDER,SEED): the RTL in four states from an unknown start
define reset_x_simulation
mkdir -p $(1)
timeout $(SIMULATION_TIMEOUT) poppy sim $(LAYOUT_RTL_FILES) $(LAYOUT_SOURCE)/tb/models/*.v $(LAYOUT_SOURCE)/tb/reset_x_tb.sv --top reset_x_tb \
  --timescale 1ns/1ps --threads $(THREADS) --seed $(2) +seed=$(2) > $(1)/seed_$(2).log 2>&1 \
  || { grep -E "^(ERROR|reset_x)" $(1)/seed_$(2).log | head -12; echo "reset_x: FAIL, see $(1)/seed_$(2).log"; exit 1; }
grep -E "^reset_x: PASS" $(1)/seed_$(2).log
endef

# $(call scan_shift_simulation,FOLDER,NETLIST FILES,SEED): the stitched netlist from an unknown start, without timing
define scan_shift_simulation
timeout $(SIMULATION_TIMEOUT) poppy sim $(2) $(LAYOUT_SOURCE)/tb/scan_shift_tb.sv +incdir+$(1) --top scan_shift_tb -nospecify \
  --timescale 1ns/1ps --threads $(THREADS) --seed $(3) +seed=$(3) > $(1)/shift.log 2>&1 \
  || { grep -E "^(ERROR|scan_shift)" $(1)/shift.log | head -20; echo "scan_shift: FAIL, see $(1)/shift.log"; exit 1; }
grep -E "^scan_shift: " $(1)/shift.log
grep -qE "^scan_shift: PASS" $(1)/shift.log
endef

# $(call forced_stall_simulation,FOLDER,RUNS): the forced-stall testbench on the RTL in four states, one run for
# each test:seed of RUNS, each of which must end in BENCH PASS
define forced_stall_simulation
mkdir -p $(1)
for run in $(2); do \
  test=$${run%:*}; seed=$${run#*:}; \
  timeout $(SIMULATION_TIMEOUT) poppy sim $(LAYOUT_RTL_FILES) $(addprefix $(LAYOUT_SOURCE)/,$(FORCED_STALL_FILES)) \
    $(LAYOUT_SOURCE)/tb/models/*.v --top tb_forced_stall --timescale 1ns/1ps --threads $(THREADS) --seed $$seed \
    +test=$$test +seed=$$seed > $(1)/$$test.log 2>&1 \
    || { grep -h "BENCH FAIL" $(1)/$$test.log | head -3; echo "forced_stall: FAIL in $$test, see $(1)/$$test.log"; exit 1; }; \
  tail -1 $(1)/$$test.log | grep -qx "BENCH PASS" || { echo "forced_stall: FAIL, $$test ended without BENCH PASS"; exit 1; }; \
  echo "forced_stall: $$test: $$(grep -E '^FIGURE (core_edges|hist_macro_edges|weight_macro_edges|scan_enable_macro_edges) ' $(1)/$$test.log | cut -d' ' -f2- | paste -sd' ')"; \
done
echo "forced_stall: PASS"
endef

# $(call pcm_held_simulation,FOLDER,CASES,SEEDS): the pcm_held test of the top-level testbench on the RTL in four
# states, one run for each seed of SEEDS, each of which must end in BENCH PASS
define pcm_held_simulation
mkdir -p $(1)
for seed in $(3); do \
  timeout $(SIMULATION_TIMEOUT) poppy sim $(LAYOUT_RTL_FILES) $(addprefix $(LAYOUT_SOURCE)/,$(PCM_HELD_FILES)) \
    $(LAYOUT_SOURCE)/tb/models/*.v --top tb_vocoder --timescale 1ns/1ps --threads $(THREADS) --seed $$seed \
    +test=pcm_held +seed=$$seed +cases=$(2) > $(1)/seed_$$seed.log 2>&1 \
    || { grep -h "BENCH FAIL" $(1)/seed_$$seed.log | head -3; echo "pcm_held: FAIL at seed $$seed, see $(1)/seed_$$seed.log"; exit 1; }; \
  tail -1 $(1)/seed_$$seed.log | grep -qx "BENCH PASS" || { echo "pcm_held: FAIL, seed $$seed ended without BENCH PASS"; exit 1; }; \
  echo "pcm_held: seed $$seed: $$(grep -cE 'STATUS read with cycle 0|STOP with cycle 0' $(1)/seed_$$seed.log) placed accesses, $$(grep -oE '[0-9]+ core resets' $(1)/seed_$$seed.log)"; \
done
echo "pcm_held: PASS"
endef
