=========================================
R17: whole sign-off of A0 from a clean clone
=========================================

R17 is ``make signoff THREADS=8`` on a clean clone of 11dcecf. It rebuilt
synthesis and the layout to GDS, ran the whole sign-off command in both
modes with the six planted faults, and then the own checks. It took 2 hours
(7,192 s) on a machine that also ran two RTL builds at lower priority. The
final DEF is byte for byte the one of R16, so the layout figures are R16's.

Result
======

The run ended with SIGNOFF PASS, and every own check passed.

::

  PASS  faults       6 of 6 items passed, 259 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS ilkley_cip: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  own check xcheck: pass
  own check gate-check: pass
  own check scan-check-final: pass
  own check clock-report: pass
  own check final-checks: pass

R16's run had failed only the record check, because ``runs/signoff.csv``
still held R14's figures. With R16's figures in the file, the record check
passed 16 of 16 items. The four checks that do not apply are frozen (A0
freezes nothing), antenna (the kit has no antenna rules), rebuilt (no
rebuilt view) and levels (no hardened block).

The table gives the sign-off figures of R17.

==========================  ===================  ==========================
Figure                      Value                Check
==========================  ===================  ==========================
setup, func, SS             +45.7 ps             slack, 45 of 45
setup, shift, SS            +280.7 ps            slack
hold, both modes, FF        +8.7 ps              slack
clock skew, port skew       39.0 ps, 22.2 ps     clocks, 16 of 16
logic cells                 180,189              size, 2 of 2
die                         89,181 um2           goals, 2 of 2
wire                        1.908 m              routing, 5 of 5
power                       120.6 mW             power, 4 of 4
static IR drop              0.62%                ir, 2 of 2
DRC                         185 of 925 windows   drc, 3 of 3
mutants                     26 of 30, 18 of 20   mutants, 2 of 2
coverage                    99.7%, 99.6%         coverage, 6 of 6
``bench_ctu_cycles``        5,387                bench, 16 of 16
==========================  ===================  ==========================

The own checks gave the figures below.

::

  func   SS   47913   331.2   349.9   371.1   39.9      10   348.5   361.1     869   -14.2      71.9    none
  shift  SS   47913   331.2   349.9   371.1   39.9      10   348.5   361.1   18373   +21.2      71.9    none
  CLOCK REPORT PASS
  check_final: utilization 52.4% starting (53% at the RTL freeze), 56.1% with the cells of later steps, 99.0% with fill
  slvt          pass 11.30% of 216765 cells (24493 SLVT), limit 25%
  spare-reach   pass 19.7 um from the farthest core point to a full set, limit 20 um
  signal-layers pass 0 M1 wires among 4772575 signal wires and vias, in 0 nets
  scan: chain 7 on core_clk, length 5989, 5990 bits compared, 0 mismatches
  SCAN PASS

Open
====

The specification's L2 bound with the prediction core busy stays in
``signoff/pending``. Sign-off does not judge it, so it does not appear in
the verdict. Global routing ends with two gcell edges one track over the
adjusted capacity, as in R16 (``routing_congestion.rst``). B0 was not part
of this run.
