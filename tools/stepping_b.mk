# ------------------------------------------------------------------
# stepping_b.mk  Equivalence of stepping B against the base
# ------------------------------------------------------------------

FIX_EQ_JOB_TEMPLATE := tools/eqcheck/$(DESIGN)_fix.yaml

# The job of one run, with its search (points or all) as argument
FIX_EQ_JOB = sed -e "s|@TOP@|$(DESIGN)|" \
                 -e "s|@LIBS@|'$$(realpath $(SLOW_LIB))', '$$(realpath $(SRAM_LIB))'|" \
                 -e "s|@THREADS@|$(THREADS)|" \
                 -e "s|@SEARCH@|$(1)|" \
                 $(FIX_EQ_JOB_TEMPLATE)

# eqcheck refuses a path through a link, and build/ is one. The exit
# code is kept beside the report, because 1 and 2 are both results here.
FIX_EQUIVALENCE_CHECK = cd $$(realpath $(1)) && { eqcheck --config job.yaml > check.log 2>&1; echo $$? > exit_code; }

FIX_DIFFERENCES      := tools/eqcheck/differences.py
FIX_DIFFERENCES_LIST  = python3 $(FIX_DIFFERENCES) --sweep $(1) --full $(2)
