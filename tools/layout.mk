# ------------------------------------------------------------------
# layout.mk  Command lines of the layout tool
# ------------------------------------------------------------------

# Placement stages run on eight threads and the other stages on four.
LAYOUT_THREADS ?= 4
PLACE_THREADS  ?= 8

LAYOUT       = laypnr -no_init -no_splash -exit -threads $(LAYOUT_THREADS)
LAYOUT_PLACE = laypnr -no_init -no_splash -exit -threads $(PLACE_THREADS)

# Detailed routing runs on eight threads.
ROUTE_THREADS ?= 8

LAYOUT_ROUTE = laypnr -no_init -no_splash -exit -threads $(ROUTE_THREADS)
