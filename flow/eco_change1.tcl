# ============================================================================
# eco_change1.tcl : transform grant favours the luma loop
# ============================================================================

# ------------------------------------------------------------------ luma favour

# luma_clear is indexed 2:1 in the RTL, so its bits 0 and 1 are the Cb and
# Cr loops.
set stall_cb    [signal u_coef_rx.u_seq_dep.stall\[1\]]
set stall_cr    [signal u_coef_rx.u_seq_dep.stall\[2\]]
set waiting_cb  [signal u_coef_rx.u_seq_dep.luma_clear\[0\] inverted]
set waiting_cr  [signal u_coef_rx.u_seq_dep.luma_clear\[1\] inverted]
set luma_first  [gate AO22x1_ASAP7_75t_R [list A1 $stall_cb A2 $waiting_cb B1 $stall_cr B2 $waiting_cr]]

# The favour overrides the round robin only outside an ACT unit, where the
# header select is the grant, so one term serves the grant and the select.
set no_request  [signal u_coef_rx.u_itx_arb.request\[0\] inverted]
set group       [signal u_coef_rx.u_itx_arb.group]
set open        [gate NOR2x1_ASAP7_75t_R [list A $no_request B $group]]
set favour_n    [gate NAND2x1_ASAP7_75t_R [list A $open B $luma_first]]
set favour      [gate INVx1_ASAP7_75t_R [list A $favour_n]]

# ------------------------------------------------------------------ grant

cut u_coef_rx.u_itx_arb.grant\[0\]         or      $favour $favour_n
cut u_coef_rx.u_itx_arb.header_select\[0\] or      $favour $favour_n
cut u_coef_rx.u_itx_arb.header_select\[1\] and_not $favour $favour_n
cut u_coef_rx.u_itx_arb.header_select\[2\] and_not $favour $favour_n
