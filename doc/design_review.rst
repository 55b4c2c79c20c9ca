=============================
Ilkley-CIP design review
=============================

.. sectnum::

The plan was reviewed before design work against the requirements alone. Each
finding below is a concrete case that broke the plan, with the fix that the
specification took and the test or run that covers it. Findings R-13 to R-16
come from a second review of the plan after the first revision.

Findings
========

The table lists every finding. Run names are the testbench's runs (its
``+test=`` argument) and the flow's stages.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R-1
     - high
     - CCLM had no store for reconstructed luma. In a dual tree a unit's luma
       (40,960 bits) returns before its chroma, and a 64x64 CCLM CU in a single
       tree needs luma for over 1,000 cycles.
     - Luma is pulled on request for each CCLM TB, ahead of need, from the luma
       partition.
     - ``workload`` and ``cclm`` runs, CCLM TBs at every position in a unit,
       single and dual tree, with the luma model's slowest stated latency
   * - R-2
     - high
     - A dual tree serializes the luma and chroma loops. A dual-tree unit of
       4x4 TBs takes 9,216 cycles if luma waits 18 cycles a TB.
     - Throughput table adds the dual tree. The luma partition must accept a
       unit's residuals at the transform's rate.
     - ``workload`` (dual-tree 4x4 unit), ``bench_ctu_cycles`` 5,389
   * - R-3
     - high
     - ACT CUs lose the ping-pong. Three 32x32 intermediates exceed a
       2,048-sample half, so four 32x32 ACT CUs take 10,240 cycles at two lanes.
     - Transpose memory is allocated per slot. ACT is in the throughput table.
       ``LANES`` is 4.
     - ``workload`` (four 32x32 ACT CUs), ``bench_ctu_cycles``
   * - R-4
     - high
     - An ACT CU with Y coded and chroma uncoded still has chroma residuals,
       and with Y uncoded G is nonzero, but the plan sent such TBs as headers.
     - Every ACT CU passes ``act_inv`` with zeros for uncoded planes.
       ``luma_res`` carries the G residual of every ACT CU.
     - ``act`` run, ACT CUs in each combination of coded flags and joint modes
   * - R-5
     - high
     - The 16-cycle residual bound could not hold at two lanes, for 4x4 ACT
       CUs, or behind a 64x64 TB.
     - The bound is measured with the transform free, from the CU's last
       coefficient for ACT. Small TBs transpose in registers. ``LANES`` is 4.
     - ``latency`` run and the bench's L2 and L3 checks in every run, the
       L1 assertion in ``recon``
   * - R-6
     - medium
     - The size split left out the passes' input staging and undercounted the
       reference and edge registers, so the lane choice would miss throughput.
     - Estimate raised to about 60,000 cells. The first synthesis counts cells
       by unit.
     - first synthesis record in ``runs/``
   * - R-7
     - high
     - Clocks gated by busy stop the synchronous reset and the crossing. An
       idle unit never sees a reset edge.
     - Every gate enable includes its domain's reset. Synchronizers and wake-up
       logic run on ungated clocks.
     - ``reset_sweep`` run from a random start state, ``reset_core`` and
       ``reset_fabric`` runs with an access in the first cycle after each reset
   * - R-8
     - high
     - The first AHB transfer after a fabric reset was lost behind a reset
       synchronizer, and ``hreadyout`` was low in reset.
     - ``fabric_rst_n`` is HRESETn, used without a synchronizer.
       ``hreadyout`` is high in reset. A transfer caught by a core reset ends
       with ERROR.
     - ``reset_core`` and ``reset_fabric`` runs: access in the first cycle
       after each reset, reset in mid-transfer
   * - R-9
     - high
     - Resetting held data corrupts the other domain when a fabric reset
       clears the held address and data while the core writes with them.
     - Only request, acknowledge and control state reset. Held address, write
       data and read data are never reset. Four-phase handshake.
     - ``reset_sweep``: each reset alone and both, at minimum length, in each
       cycle of a crossing transfer
   * - R-10
     - medium
     - Signals routed on M1 cannot be changed by a respin that changes only V1
       and above.
     - Signals route on M2 to M7.
     - floorplan check in CI (routing layers), the routed-layout check
       (no M1 signal wire in run R09), and B0's frozen check with M1 held and
       the M1 mask check ``b0-frozen-m1``
   * - R-11
     - medium
     - The 80 ps skew target does not keep port registers within sign-off's
       window of the mean arrival. East-edge registers at +67 ps pass the skew
       target and fail sign-off.
     - The tree places port registers within 25 ps of the mean. Every port is
       registered next to its pin.
     - clock tree report (``flow/clock_report.tcl``) at SS, TT and FF in both
       modes, which fails on a port register more than 25 ps from the mean
       (24.0 ps at worst in run R22); sign-off clocks check
   * - R-12
     - low
     - Spare clusters had no multiplexer, and a regular grid loses the clusters
       that fall on macros.
     - AND-OR cells serve as multiplexers. Clusters are placed so that points
       over macros are covered.
     - spare reach report of the floorplan stage, 20.0 um worst (R03), and
       the routed-layout check, 20.0 um (R09)
   * - R-13
     - high
     - Round-robin can deadlock the transform. A CCLM Cb TB granted before the
       luma TB of its CU cannot drain, and a joint TB granted through one
       chroma loop waits for the other loop's earlier TB.
     - A TB is eligible only when its residual can drain without a later grant
       (specification, transform arbitration).
     - receiver unit bench (merged-order check), ``random``, ``cclm`` and
       ``cases`` runs under back-pressure
   * - R-14
     - high
     - CCLM luma neighbours inside a 128x128 CTU were stored nowhere. A CCLM TB
       at the top of unit 2 needs unit 0's bottom row, and left-only CCLM at
       the bottom of unit 0 needs the previous CTU's unit 3.
     - The luma line memory takes every unit's bottom row. The luma partition
       keeps a left column of full CTU height.
     - ``cclm`` run with 128x128 CTUs, CCLM TBs at unit edges, and the luma
       sequencer's unit bench with column-first unit order
   * - R-15
     - high
     - The ACT schedule missed the 16-cycle bound for a 4x4 ACT CU by about 4
       cycles, since all three row passes followed the last coefficient.
     - The first two components' row passes run as their coefficients arrive,
       and their residuals are held.
     - ``latency`` run, L3 check on isolated 4x4 ACT CUs; 13 cycles in the
       transform's unit bench
   * - R-16
     - medium
     - One TB sideband could not describe independent Cb and Cr beats when Cr
       is stalled in one TB and Cb has moved to the next.
     - Each lane group has its own position and last sideband, held with its
       beat.
     - ``random`` runs with independent back-pressure on the two groups, and
       the ``latency`` run's lane group cases, which hold each ready low in
       mid-TB and check how far the other group goes. The groups share the
       prediction core and are not independent, which stays open as
       ``lane_groups`` in ``signoff/pending``.
