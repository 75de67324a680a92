# ------------------------------------------------------------------
# eco.mk  Equivalence job of the ECO round
# ------------------------------------------------------------------

ECO_EQ_JOB_TEMPLATE := tools/eqcheck/$(DESIGN)_eco.yaml
