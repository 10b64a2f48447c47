.. ----------------------------------------------------------------
.. README.rst  Table of implementation runs
.. ----------------------------------------------------------------

=================
Firetail-TRG runs
=================

Each row is one run of the flow on a committed state of the design. WNS
and TNS are setup at the slow corner in mode ``func``, hold is the worst
hold slack at the fast corner, overflow is the global router's, and area is
the standard-cell area without macros. A run that decided something has its
own record in this folder.

=====  ==========  ============  =========  ==========  ========  ========  =====  ==========  ===========================
Run    Commit      Stage         WNS (ns)   TNS (ns)    Hold      Overflow  DRC    Area (um2)  Record
=====  ==========  ============  =========  ==========  ========  ========  =====  ==========  ===========================
P1     1a9e5f7     placement     -1.155     -139.6      -0.633    n/a       n/a    831,217     ``place_1.rst``
P2     898953b     placement     -0.295     -3.9        -0.646    n/a       n/a    864,910     ``place_2.rst``
P3     898953b     placement     -0.974     -76.9       -0.635    n/a       n/a    924,373     ``place_3_abc.rst``
P4     65fb083     placement     -0.778     -7.9        -0.609    n/a       n/a    844,605     ``place_5.rst``
P5     ee9d156     placement     -0.078     -0.87       -0.621    n/a       n/a    846,630     ``place_5.rst``
=====  ==========  ============  =========  ==========  ========  ========  =====  ==========  ===========================
