Top LVS experiment, run 1
=========================

Why: sign-off's LVS of the layout of top_eco_5's third ECO round found one short, ``_0427_``
with ``net25709`` (top_signoff_7). Both nets' wires and every pin of their cells came unchanged
from detailed routing (top_route_9), and the router reported no violation.

What was read, on that layout's GDS (``build/ncr_top_r3/final.gds``) and on the GDS that
sign-off extracted, within the nets' area (x 2240 to 2300 um, y 1570 to 1615 um):

* the merged shapes of Metal1 to Metal4, one layer at a time: none touches both nets;
* the connectivity of Metal1 to Metal4 through Via1 to Via3, with contacts to poly and
  diffusion: the two nets are separate;
* the only place where the two nets come close is cell ``_1688_`` (``sg13g2_nor3_1``), whose
  inputs B and C they drive through two Via1 cuts 0.22 um apart, the kit's minimum Via1 spacing.
  The whole layout holds 349,323 Via1 pairs at that spacing, mostly inside macros.

What was run: the two nets' wires were destroyed and routed again on that layout, with nothing
else changed (an openroad session of ``global_route -start_incremental``, the two
``odb::dbWire_destroy`` calls, ``global_route -end_incremental`` and ``detailed_route``, 8
threads, into ``build/ncr_top_r5``), then the final stage and GDS, then ``signoff run
signoff/ncr_top.toml -D layout=build/ncr_top_r5 --only lvs``. The router ended with no
violation, and LVS passed every item; the only failure left was the pending row of the short,
under which nothing failed any more.

.. code-block:: text

   FAIL  lvs          11 of 12 items passed, 1537 s
           fail pending/shorts: nothing fails under the pending row ncr_top:lvs:shorts: remove the row

So the short lay in the two nets' old wires, but neither check above found the shape that
made it; its cause is not found. The ECO stage now routes the nets that
``TOP_ECO_REROUTE_NETS`` names again in every round (``_0427_ net25709``), and stops if the
layout lacks one of them. That list follows this layout only: a change upstream of detailed
routing needs a new LVS reading.
