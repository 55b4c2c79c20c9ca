=================================
R02, R03 first placed full design
=================================

The full netlist was placed on the designed floorplan: a 351.2 by 234.1 um
core at 53% starting utilization with macros, spares, taps and scan, SRAMs
along the north edge, pins by edge, 159 spare clusters within 20.0 um of
every point and nine scan chains stitched by location. Placement took under
two minutes. The placement checks, the early sign-off and the equivalence of
the placed netlist to the RTL passed. Setup at the slow corner in the
functional mode missed, as the report by unit shows (R03).

==============  ======  ========  =========  ==========================================
Unit            Ends    Failing   Worst ps   Worst endpoint
==============  ======  ========  =========  ==========================================
ports           290     2         -42.8      ``chroma_cr_valid``
``u_coef_rx``   12,413  0         28.1
``u_itx``       33,448  1,136     -90.9      row pass odd sum register
``u_pred``      61,631  1,270     -149.7     prediction core reference extension index
``u_regs``      888     4         -70.6      stall counter saturation flag
==============  ======  ========  =========  ==========================================

Diagnosis
=========

The prediction core computes the extension index of the reference array for
negative angles in the cycle a job is accepted, behind the mode decode. The
transform's row pass adds eight carry-save sums and the even-odd combination
in one stage. The stall counter's saturation flag was taken from the
incremented value. The chroma valid outputs are gated by the synchronized
core reset, whose net reaches about 43,000 registers.

Fixes
=====

The saturation flag now compares the present count with one below its
maximum. The others are open: the core's extension index and the row pass's
sum need one more pipeline stage each, and the port gates need a reset copy
of their own.
