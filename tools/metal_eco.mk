# ------------------------------------------------------------------
# metal_eco.mk  Equivalence lines of the stepping B patch
# ------------------------------------------------------------------

# The hand-mapped patch gates against the patch's function. The checker
# runs in the real folder, with its inputs one level below it.
PATCH_EQ_REFERENCE = gatesyn ref --top $(PATCH_TOP) --lib $(SLOW_LIB) \
                     --findings $(PATCH_EQ_DIR)/in/ref.findings -o $(PATCH_EQ_DIR)/in/ref.v $(PATCH_RTL)

PATCH_EQ_JOB = sed -e "s|@LIBS@|'$$(realpath $(SLOW_LIB))'|" -e "s|@THREADS@|2|" tools/eqcheck/stepping_b_patch.yaml

PATCH_EQ_CHECK = cd $$(realpath $(PATCH_EQ_DIR)) && eqcheck --config job.yaml
