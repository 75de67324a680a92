# ------------------------------------------------------------------
# checks.mk  Simulator and layout tool lines of the own checks
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Layout tool
# ------------------------------------------------------------------

# $(LAYOUT) comes from layout.mk.
NETLIST_WRITE = $(LAYOUT) scripts/write_netlist.tcl
CLOCK_REPORT  = $(LAYOUT) scripts/clock_report.tcl

# ------------------------------------------------------------------
# Gate-level simulation
# ------------------------------------------------------------------

# The kit's functional models run without their timing blocks. Every flop
# output moves 1 ns after its clock edge, so data never races the clock
# through the buffers of a zero-delay tree.
KIT_MODELS := $(KIT)/sky130_fd_sc_hd/verilog

GATE_SIM = poppy sim --timescale 1ns/1ps --threads 4 -nospecify -DFUNCTIONAL '-DUNIT_DELAY=\#1' \
           $(KIT_MODELS)/primitives.v $(KIT_MODELS)/sky130_fd_sc_hd.v tb/models/$(SRAM).v \
           $(CHECK_DIR)/netlist.v

SCAN_SHIFT_SIM     = $(GATE_SIM) tests/scan/orthite_hdr_scan_tb.sv --top orthite_hdr_scan_tb
NETLIST_XCHECK_SIM = $(GATE_SIM) tests/xcheck/orthite_hdr_xcheck_tb.sv --top orthite_hdr_xcheck_tb
