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
