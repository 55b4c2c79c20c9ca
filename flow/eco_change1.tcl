# ============================================================================
# eco_change1.tcl : transform grant favours the luma loop
# ============================================================================

# The gates that change the grant take the AO22 spares beside the arbiter
# first, because they sit on its late path. The favour term comes from
# registers and is built after them, on nets made here.
set favour   [new_net eco_change1_favour]
set favour_n [new_net eco_change1_favour_n]

# ------------------------------------------------------------------ grant

# The luma request is the late input of the term, and it goes straight into
# the gate that changes each signal. Every bit of the grant is cut, since A0's
# gates also read it apart from the header select, and a header select that
# is built from a changed grant is left as it is.
set request   [signal u_coef_rx.u_itx_arb.request\[0\]]
set request_n [signal u_coef_rx.u_itx_arb.request\[0\] inverted]

cut u_coef_rx.u_itx_arb.grant\[0\]         or      $request $request_n $favour $favour_n
cut u_coef_rx.u_itx_arb.grant\[1\]         and_not $request $request_n $favour $favour_n
cut u_coef_rx.u_itx_arb.grant\[2\]         and_not $request $request_n $favour $favour_n
cut u_coef_rx.u_itx_arb.header_select\[0\] or      $request $request_n $favour $favour_n
cut u_coef_rx.u_itx_arb.header_select\[1\] and_not $request $request_n $favour $favour_n
cut u_coef_rx.u_itx_arb.header_select\[2\] and_not $request $request_n $favour $favour_n

# ------------------------------------------------------------------ luma favour

# luma_clear is indexed 2:1 in the RTL, so its bits 0 and 1 are the Cb and
# Cr loops. The stall flags get inverters of their own, since the ones that
# A0 has are the smallest size.
set stall_cb   [gate INVx1_ASAP7_75t_R [list A [signal u_coef_rx.u_seq_dep.stall\[1\] inverted]]]
set stall_cr   [gate INVx1_ASAP7_75t_R [list A [signal u_coef_rx.u_seq_dep.stall\[2\] inverted]]]
set waiting_cb [signal u_coef_rx.u_seq_dep.luma_clear\[0\] inverted]
set waiting_cr [signal u_coef_rx.u_seq_dep.luma_clear\[1\] inverted]
set luma_first [gate AO22x1_ASAP7_75t_R [list A1 $stall_cb A2 $waiting_cb B1 $stall_cr B2 $waiting_cr]]

# The favour overrides the round robin only outside an ACT unit, where the
# header select is the grant, so one term serves the grant and the select.
set free [signal u_coef_rx.u_itx_arb.group inverted]
gate AO22x1_ASAP7_75t_R [list A1 $luma_first A2 $free] $favour
gate NAND2x1_ASAP7_75t_R [list A $luma_first B $free] $favour_n
