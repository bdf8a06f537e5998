# SCAN SHIFT SIMULATION
# SCAN_NETLIST must be a netlist written after the chains were stitched, and SCAN_CHAINS the description written with it.
.PHONY: scan-sim scan-sim-fails

IVERILOG ?= iverilog
VVP ?= vvp
SCAN_BUILD ?= $(BUILD)/scan_sim
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_NETLIST ?= $(BUILD)/views/isu.v
SCAN_MODELS = tb/isu_sensor_pkg.sv views/thermal_sensor.v views/fakeram_256x64.sv views/fakeram7_64x256.sv

# Icarus warns that it ignores the kit models' ifnone edge paths, which a zero-delay run does not need
scan-sim:
	rm -rf $(SCAN_BUILD)
	mkdir -p $(SCAN_BUILD)
	$(PYTHON) tests/scan/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(SCAN_BUILD)/cells.v
	$(PYTHON) tests/scan/chain_checks.py $(SCAN_CHAINS) $(SCAN_BUILD)/scan_chains.svh
	$(IVERILOG) -g2012 -s isu_scan_tb -I $(SCAN_BUILD) -o $(SCAN_BUILD)/isu_scan.vvp $(SCAN_BUILD)/cells.v \
	  $(SCAN_MODELS) $(SCAN_NETLIST) tests/scan/isu_scan_tb.sv > $(SCAN_BUILD)/compile.log 2>&1 \
	  || { cat $(SCAN_BUILD)/compile.log; exit 1; }
	$(VVP) -n $(SCAN_BUILD)/isu_scan.vvp > $(SCAN_BUILD)/scan.log 2>&1 || { cat $(SCAN_BUILD)/scan.log; exit 1; }
	grep -qx PASS $(SCAN_BUILD)/scan.log && ! grep -q '^ERROR' $(SCAN_BUILD)/scan.log \
	  || { cat $(SCAN_BUILD)/scan.log; exit 1; }
	@echo "scan-sim: PASS"

# The same simulation must fail on a description with two neighbouring flops of chain 3 swapped
scan-sim-fails:
	rm -rf $(BUILD)/scan_sim_fails
	mkdir -p $(BUILD)/scan_sim_fails
	$(PYTHON) tests/cases/scan_swap_order.py $(SCAN_CHAINS) $(BUILD)/scan_sim_fails/scan_chains.txt
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-sim SCAN_BUILD=$(BUILD)/scan_sim_fails/out \
	  SCAN_CHAINS=$(BUILD)/scan_sim_fails/scan_chains.txt > $(BUILD)/scan_sim_fails/scan_sim.log 2>&1
	grep '^ERROR .*chain 3 position 20[01] ' $(BUILD)/scan_sim_fails/scan_sim.log
