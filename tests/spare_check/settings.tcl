# ------------------------------------------------------------------
# settings.tcl  Spare-cell settings of the spare check's self-test
# ------------------------------------------------------------------

set spare_mix   {conb_1 1 inv_2 2 nand2_2 2 nor2_2 2 and3_2 1 and4_2 1 or3_2 1 or4_2 1 mux2_2 1 sdfxtp_1 1 diode_2 2}
set spare_reach 200.0
