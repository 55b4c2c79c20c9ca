# ============================================================================
# ilkley_cip_b0.toml : sign-off configuration of the B0 metal-only respin
# ============================================================================

include  = "signoff/ilkley_cip.limits.toml"
name     = "ilkley_cip_b0"
design   = "build/b0/design.json"
patience = 3

[files]
synth = "build/b0/synth/ilkley_cip.v"
def   = "build/b0/views/6_final.def"
gds   = "build/b0/views/6_final.gds"

# ---------------------------------------------------------------- metal-only change

# B0 is A0's routed layout with spare cells rewired. Every cell stays where
# A0 placed it, and the base layers and M1 are A0's, so only V1 and the
# layers above differ.
#
# Sign-off counts the M1 enclosure of each V1 via that the respin adds or
# removes as an M1 change of its net. The nets below are the 43 that the
# two changes connect on V1, as sign-off lists them on B0 over A0.
# frozen_m1.py lists one more, u_coef_rx/_04893_, in which sign-off counts
# no change. The own check b0-frozen-m1 shows that each such enclosure lies
# inside its cell pin's M1 and that no M1 wire changes, so the M1 mask is
# A0's. Every other net is held to A0's M1 by sign-off itself.
[frozen]
start  = "build/b0/a0_final.def"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
except = [
  "_238_", "_241_", "eco_change1_1", "eco_change1_2", "eco_change1_3",
  "eco_change1_4", "eco_change1_5", "eco_change1_6", "eco_change1_7",
  "eco_change1_8", "eco_change1_9", "eco_change1_favour",
  "eco_change1_favour_n", "eco_change2_1", "eco_change2_2", "eco_change2_3",
  "eco_change2_4", "eco_change2_5", "eco_change2_6", "eco_change2_7",
  "eco_change2_8", "net16881", "net43372", "net44212", "net9276",
  "spare_40_low", "spare_50_low", "spare_60_13_scan", "spare_60_low",
  "u_coef_rx/_04892_", "u_coef_rx/_04896_", "u_coef_rx/_04898_",
  "u_coef_rx/_05105_", "u_coef_rx/_05106_", "u_coef_rx/_05650_",
  "u_coef_rx/_06140_", "u_coef_rx/_08860_", "u_coef_rx/_09699_",
  'u_coef_rx/u_itx_arb.grant\[0\]', 'u_coef_rx/u_itx_arb.grant\[1\]',
  'u_coef_rx/u_seq_dep.luma_clear\[1\]',
  'u_coef_rx/u_seq_dep.luma_clear\[2\]', "u_regs/_1009_"
]
reason = "metal-only respin: spare cells are connected on V1 and above; the excepted nets are those that the changes connect, whose new V1 vias land inside their pins' M1 (b0-frozen-m1)"

# Change 1 takes about 20 gates and Change 2 under 10 and one flop, all from
# the spares placed in A0, so no cell is added, moved or removed. Sign-off
# gives no figure for each change, only the layout's totals and the
# netlist's cell counts, so no goal can hold one change's gates. The ECO
# session counts the spares that each change takes. The patched synthesis is
# held to 30 logic cells over A0's, whose netlist holds 180,877 by
# sign-off's count (R22).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "b0_logic_cells_added"
value  = "logic_cells - 180877"
max    = 30

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["flow/constraints/ilkley_cip.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/ilkley_cip.sdc"]
vars = { SDC_MODE = "shift" }

# ---------------------------------------------------------------- macros

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ---------------------------------------------------------------- structure

# The register slave answers every transfer alike: burst, protection and
# lock carry nothing for it, and SEQ and NONSEQ differ only in htrans[0].
[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "AHB-Lite fields that a single-word register slave does not use"

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_fabric.request", "u_regs.u_core.acknowledge", "u_regs.u_core.core_ready"]
reason = "four-phase request and acknowledge, and the core's ready level, each through two flops"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["u_regs.u_core.u_fabric_reset_sync.stage1"]
reason = "the fabric reset reaches the core side of the crossing through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_fabric.request_index", "u_regs.u_fabric.request_write", "u_regs.u_fabric.request_wdata"]
reason = "request fields are held from the request's rise until the acknowledge falls, and read on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_core.response_rdata"]
to     = ["u_regs.u_fabric.hrdata"]
reason = "read data is held until the acknowledge falls, and taken on the synchronized acknowledge"

# The synchronizer asserts the core reset asynchronously: its second stage
# clears at once, and the core's registers, whose resets are synchronous,
# take it at their next edges. Release comes from the second stage alone.
# Synthesis also keeps a consensus term of the test bypass, through which
# the raw reset reaches the same registers while test_mode is 0.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion of the core reset, held at least eight cycles, released synchronously"

# ---------------------------------------------------------------- scan

# Scan flops replace the plain ones after the floorplan and the chains are
# stitched by location after global placement. Spare cells and their
# flops come in with the taps.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are built by the layout flow"

# ---------------------------------------------------------------- coverage

[[coverage.exclude]]
module = "seq_luma_hold"
text   = ["if (spare_valid && push) begin"]
reason = "in_ready is low while the spare entry is full, so a push never meets a full spare"

[[coverage.exclude]]
module = "pred_lm"
text   = ["end else if (wr_ready) begin"]
reason = "the line memory's write ready is its reset alone, so it is high whenever this branch is evaluated out of reset"

[[coverage.exclude]]
module = "recon"
text   = ["if (job_count == 2'd1) begin"]
reason = "each plane hands a TB to prediction only after its previous TB has left recon, so the queue holds at most one TB per plane and never takes a push while full"
