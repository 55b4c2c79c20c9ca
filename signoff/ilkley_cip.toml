# ============================================================================
# ilkley_cip.toml : sign-off configuration of the Ilkley-CIP partition
# ============================================================================

include  = "signoff/ilkley_cip.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/synth/ilkley_cip.v"
def   = "build/views/6_final.def"
gds   = "build/views/6_final.gds"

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

# ---------------------------------------------------------------- planted faults

# Each fault damages a built file of its copy in place, and the check reads
# it as it stands (AS_BUILT=1) rather than rebuilding it.
[[fault]]
name    = "turned_sram"
build   = "make fault-turned-macro"
command = "make floorplan-check AS_BUILT=1 THREADS=1"
says    = "stands R180, not upright with its pins to the side"
needs   = ["build/layout/results/asap7/ilkley_cip/base/2_floorplan.odb"]

[[fault]]
name    = "pin_off_edge"
build   = "python3 tests/faults/damage_def.py build/views/6_final.def pin chroma_cb_valid west"
command = "make final-checks AS_BUILT=1 THREADS=1"
says    = "pin chroma_cb_valid lies on the west edge, not the east edge"

# The slowed leaf of the trunk is one with 31 loads in R22, so that the
# skew rule itself misses; a leaf with one load moves only a port register.
[[fault]]
name    = "slow_clock_leaf"
build   = "python3 tests/faults/damage_def.py build/views/6_final.def cell 'clkbuf_leaf_96_clock_trunk_*' HB1xp67_ASAP7_75t_R"
command = "make clock-report AS_BUILT=1 CLOCK_DEF=build/views/6_final.def THREADS=1"
says    = "ps over the 80 ps target"
needs   = ["build/layout/results/asap7/ilkley_cip/base/6_final.spef"]

[[fault]]
name    = "broken_chain"
build   = "python3 tests/faults/damage_netlist.py build/views/6_final.v pin spare_0_13 SI spare_0_low"
command = "make scan-check-final AS_BUILT=1 THREADS=1"
says    = "broken after"
needs   = ["build/views/6_final.v"]

[[fault]]
name    = "falling_edge_scan_flop"
build   = "python3 tests/faults/damage_netlist.py build/views/6_final.v master spare_0_13 SDFLx1_ASAP7_75t_R"
command = "make scan-check-final AS_BUILT=1 THREADS=1"
says    = "SCAN FAIL"
needs   = ["build/views/6_final.v"]

[[fault]]
patch   = "tests/faults/xcheck_fabric_reset.patch"
command = "make xcheck"
says    = "hreadyout unknown"

# The two gate faults are the surviving mutants that change a gated clock
# and no output, so only the clock gate check can catch them.
[[fault]]
patch   = "tests/faults/gate_row_reset.patch"
command = "make gate-check"
says    = "did not pass the core edge"

[[fault]]
patch   = "tests/faults/gate_luma_open.patch"
command = "make gate-check"
says    = "the luma sequencer's clock ran"
