Top route 17 (release 1.4, release run)
=======================================

This is the release run of release 1.4 with both of its repairs: a clean clone of 225ee0a at
``/var/cache/ncr-rel14b/ncr`` with an empty ``build/``, started with an empty HOME at 19:19 UTC
on 2026-12-25 by ``make -k -j2 signoff THREADS=8 TOP_THREADS=12`` on the 15-core build machine
of top_route_16. The flow and settings equal those of f59b557 (release 1.3's release run), and
the RTL differs from release 1.3's in the link FIFO and the aligner alone
(``runs/repairs_2.rst``, ``runs/repairs_3.rst``).

The run is under way; this record gives the stages finished so far.
