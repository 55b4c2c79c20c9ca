=====================================
R01 first synthesis of the full RTL
=====================================

The first synthesis of all units at full size, with the slow-corner RVT and
LVT libraries, registers kept and clock gates kept, counted 211,649 cells
against the plan's 57,000 (the architecture's estimate after its review) and
the customer's 50,000. The count by unit was as follows.

==============  ========  ==========
Unit            Plan      Cells
==============  ========  ==========
``coef_rx``     6,000     26,122
``itx``         28,000    105,457
``pred``        21,000    78,550
``regs``        2,000     1,492
==============  ========  ==========

Diagnosis
=========

The receiver held three coefficient FIFOs of 64 beats of 64 bits, 12,288
flops with a 64-to-1 read multiplexer. The link is stalled only while the
FIFO of the next beat is full, and every TB ahead of that beat is complete in
its FIFO, so any depth is free of deadlock. The transform's row staging and
ACT buffers held their words through multiplexers, and its reorder buffer
was written from two ports per entry. The prediction core captures up to 257
reference samples per job and reads them in four independent lanes.

Fixes
=====

The coefficient FIFOs were cut to 16 beats, which four 4x4 TBs fill. The
transform's staging, ACT buffer and column beats are gated per word, and the
reorder buffer is split by row half. The count after both changes follows.

==============  ==========  ==========
Unit            Before      After
==============  ==========  ==========
``coef_rx``     26,122      11,653
``itx``         105,457     68,936
``pred``        78,550      89,573
``regs``        1,492       1,370
total           211,649     171,566
==============  ==========  ==========

The prediction region grew as its reference sets were completed. The total
is still three times the plan, and sign-off's size check, which allows 1.5
times the locked 100,000 cells, fails by 21,566. The next reductions are a
deeper even-odd split of the transform (about 6,000 to 7,000 cells), a
narrower luma neighbour interface to the prediction core (about 2,500) and a
review of the two reference copies in the prediction region.
