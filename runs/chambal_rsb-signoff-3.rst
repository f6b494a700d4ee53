Closure 2: the top on the partition's corrected timing views
============================================================

The partition's timing views now carry the derates and the boundary wire in their setup and hold checks, and are
written on sign-off's extraction (runs/views-1.rst). The partition's layout did not change: its GDS, its sign-off and
its figures are those of release 1.0. The top's flow times the partitions through their views, so the top was built
again from synthesis on the new views, in the clean-checkout run release-2 of commit 4c53bf6. Its whole sign-off
passed with 30 checks (``runs/chambal_rsb-signoff-3.txt``) and its release bars too (``runs/chambal_rsb-release-2.txt``).

Margins
-------

Setup is sign-off's worst slack at SS in the functional mode, hold its worst at FF. Flat timing is the own check on
both netlists with sign-off's parasitics of each level, read once (the release 1.0 figures read the partitions' SPEF
twice, which doubles their wire capacitance).

=================================== ================ ================ ==========================================
Figure                              Release 1.0      This run         Change
=================================== ================ ================ ==========================================
Partition setup, SS                 +46.1 ps         +46.1 ps         none (same layout)
Partition hold, FF                  +12.0 ps         +12.0 ps         none
Top setup, SS                       +43.2 ps         +46.9 ps         +3.7 ps
Top hold, FF                        +11.2 ps         +9.8 ps          -1.4 ps
Flat setup, func, slow              +4.1 ps          +25.5 ps         the doubled wires are gone
Flat hold, func, fast               +13.4 ps         +14.6 ps         +1.2 ps
Top cells, synthesized              4,219            4,185            -34
Top cells, placed                   9,566            9,607            +41
Top IR drop, full-rate workload     1.13%            1.13%            none
Top power                           107.5 mW         107.5 mW         none
=================================== ================ ================ ==========================================

The top's hold margin is the true figure on views that are no longer kinder than flat timing; it fell by 1.4 ps and
still passes. No setup or hold figure lost more than 2 ps. Every check of the top that passed at release 1.0 passed
again, and the die-area goal passed at 41,189 um².

What was not checked
--------------------

The top's views (``chambal_rsb_*.lib``) get the same derate correction as the partition's, but no level above the top
exists here to compare them with flat timing.
