.. ----------------------------------------------------------------
.. place_3_abc.rst  ABC script experiment at placement
.. ----------------------------------------------------------------

=========================================
Run P3: ABC delay script at placement
=========================================

The placed carry chains of run P2 looked like ripple chains, and the
flow's ``ABC_AREA = 1`` gives ABC no clock target. Run P3 placed the same
RTL (commit ``898953b``) with ``ABC_AREA = 0``, which maps for the
period, and nothing else changed.

================================  ===========  ===========
Figure                            P2           P3
================================  ===========  ===========
ABC script                        area         delay
Cells without ABC buffers         54,695       55,820
Standard-cell area (um2)          864,910      924,373
WNS, slow, func (ns)              -0.295       -0.974
TNS (ns)                          -3.9         -76.9
================================  ===========  ===========

The delay script gave 7% more area and 0.68 ns worse placed timing. Its
worst path (a classifier product from the ``A`` shadow) was not analysed
further. The flow keeps ``ABC_AREA = 1``.
The remaining long paths are fixed in the RTL.
