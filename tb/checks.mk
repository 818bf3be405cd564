# Scan shift and reset simulations, outside signoff

SIMCHECK_DIR := build/simcheck

.PHONY: scan-sim scan-sim-fault scan-place-netlist reset-sim reset-sim-fault unpacker-proof unpacker-proof-fault

# Scan shift through every chain of a gate netlist, by default the final one
SCAN_NETLIST       ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAIN_FILE    ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_FAULTS        := tests/cases/scan_shift_faults.txt
SCAN_PLACE_NETLIST := $(SIMCHECK_DIR)/3_place.v

scan-sim:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_sim.sh check $(SCAN_NETLIST) $(SCAN_CHAIN_FILE) $(SIMCHECK_DIR)/scan

scan-sim-fault:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_sim.sh faults $(SCAN_NETLIST) $(SCAN_CHAIN_FILE) $(SIMCHECK_DIR)/scan-fault \
	  $(SCAN_FAULTS)

# The placed database as a netlist, for a run before the final one exists:
#   make scan-place-netlist scan-sim SCAN_NETLIST=build/simcheck/3_place.v
# The database is not a make prerequisite, so that this never starts the flow.
scan-place-netlist:
	@test -f $(PLACE_ODB) || { echo "ERROR: $(PLACE_ODB) not found"; exit 1; }
	@mkdir -p $(SIMCHECK_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $(PLACE_ODB) $(SCAN_PLACE_NETLIST) > $(SIMCHECK_DIR)/write_netlist.tcl
	openroad -no_init -no_splash -exit $(SIMCHECK_DIR)/write_netlist.tcl > $(SIMCHECK_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(SIMCHECK_DIR)/write_netlist.log; exit 1; }
	@test -s $(SCAN_PLACE_NETLIST)

# Both resets at their minimum lengths, then no control output may be unknown
RESET_FAULTS := tests/cases/reset_sim_faults.txt

reset-sim:
	FLOW_HOME=$(FLOW_HOME) scripts/reset_sim.sh check $(SIMCHECK_DIR)/reset

reset-sim-fault:
	FLOW_HOME=$(FLOW_HOME) scripts/reset_sim.sh faults $(SIMCHECK_DIR)/reset-fault $(RESET_FAULTS)

# Induction proof that the unpacker's frame flag needs no reset, and copies with a visible lost reset that it rejects
UNPACKER_FAULTS := tests/cases/unpacker_reset_faults.txt

unpacker-proof:
	FLOW_HOME=$(FLOW_HOME) scripts/unpacker_reset_proof.sh check $(SIMCHECK_DIR)/unpacker-proof

unpacker-proof-fault:
	FLOW_HOME=$(FLOW_HOME) scripts/unpacker_reset_proof.sh faults $(SIMCHECK_DIR)/unpacker-proof-fault $(UNPACKER_FAULTS)
