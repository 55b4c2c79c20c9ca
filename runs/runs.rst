=================
Ilkley-CIP runs
=================

Each row is one run of the flow from committed files, at 8 threads. Slack is
setup at the slow corner in the functional mode, with ideal clocks before the
tree. Runs that decided something have a record beside this table.

=====  ========  ==============  =========  ==========  ====  ========  =====  =========  ===========================
Run    Commit    Stage reached   WNS (ps)   TNS (ns)    Hold  Overflow  DRC    Cells      Record
=====  ========  ==============  =========  ==========  ====  ========  =====  =========  ===========================
R01    5f91519   synthesis       n/a        n/a         n/a   n/a       n/a    211,649    first_synthesis.rst
R02    07e7a0c   placement       -164.4     -57.3       n/a   n/a       n/a    171,697    first_placement.rst
R03    cad91ba   placement       -149.7     -65.1       n/a   n/a       n/a    171,566    first_placement.rst
R04    b58922f   placement       -146.6     -16.3       n/a   n/a       n/a    181,543    placement_repipeline.rst
=====  ========  ==============  =========  ==========  ====  ========  =====  =========  ===========================
