.. ----------------------------------------------------------------
.. place_5.rst  Placement after the hit compare and counter changes
.. ----------------------------------------------------------------

================================================
Runs P4 and P5: hit compare and timestamp count
================================================

Run P4 placed commit ``65fb083`` with the hit-level register removed from
the front end (the hit is now a carry-save sign test of
``(b >> 8) - x - threshold - 1``) and the new pairing engine. It missed by
0.778 ns, on a path that P2 did not show::

    Startpoint: u_sample_path.u_timestamp.aligned_time[0]$_DFFE_PN0P_
    Endpoint: u_sample_path.u_timestamp.aligned_time[31]$_DFFE_PN0P_
    ... 31 stages of sg13g2_nor2_2 and sg13g2_inv_*, buffered ...
                                        -0.778   slack (VIOLATED)

ABC's area script had mapped the 32-bit increment as a ripple chain, which
costs no more area than a tree. The timestamp now counts by bytes, each byte
incrementing when the registered full flags of the bytes below it are set,
so no carry runs further than 8 bits. Run P5 placed that (commit
``ee9d156``).

==============================  ===========  ===========  ===========
Figure                          P2           P4           P5
==============================  ===========  ===========  ===========
Cells without ABC buffers       54,695       54,218       54,201
Standard-cell area (um2)        864,910      844,605      846,630
WNS, slow, func (ns)            -0.295       -0.778       -0.078
TNS (ns)                        -3.9         -7.9         -0.87
Violating endpoints             n/a          n/a          42
==============================  ===========  ===========  ===========

The front end keeps its timing without the 384 hit-level registers, which
ran at idle (baseline loop -0.078 ns at placement, before repair). The
remaining misses are the baseline loops of channels 0 and 17 and the pulse
finder's holding register for the prompt integral, all within 0.08 ns. P5's
placed database is the start of the first full pass.
