# ------------------------------------------------------------------
# layout.mk  Command lines of the layout tool
# ------------------------------------------------------------------

# Placement stages and detailed routing run on eight threads and the
# other stages on four.
LAYOUT_THREADS ?= 4
PLACE_THREADS  ?= 8
ROUTE_THREADS  ?= 8

LAYOUT       = laypnr -no_init -no_splash -exit -threads $(LAYOUT_THREADS)
LAYOUT_PLACE = laypnr -no_init -no_splash -exit -threads $(PLACE_THREADS)
LAYOUT_ROUTE = laypnr -no_init -no_splash -exit -threads $(ROUTE_THREADS)

# The finish stage sources this file for the tool's own wiring check.
FINISH_HOOK = tools/layout_checks.tcl

# The tool's own commands and options, behind procedures that the layout
# scripts call (sourced by flow/corners.tcl).
LAYOUT_OPTIONS = tools/layout_options.tcl
