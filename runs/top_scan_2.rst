Top scan shift and four-state check on the routed top, run 2
============================================================

``make top-scan-sim`` and ``make xcheck-netlist`` with ``CHECK_TOP_NETLIST`` set to the final
netlist of the routed top of ``top_route_5`` (``build/ncr_top_a/final.v``) and the partition's
final netlist of partition_route_7, ``CHECK_OUT=build/chk-top-a``, on commit 8648a01.

Scan shift: all twelve chains shift through, 21,087 flip-flops, in about 20 minutes with the
design and the cut copy side by side. The cut copy, whose first scan input in the top is tied
low, fails chain 1, as it must:

.. code-block:: text

   SCAN PASS 12 chains, 21087 flip-flops
   SCAN FAIL chain 1 on clk passes no one
   top-scan-sim: the cut chain fails, as it must

Four-state reset check: no control output is unknown after reset on the routed netlists (49
stub words out), and the copy whose stub-port valid register holds its own output fails:

.. code-block:: text

   XCHECK PASS
   XCHECK FAIL: 677 cycles with an unknown control output
   xcheck: PASS on the design, and the netlist whose stub-port valid register holds its own output fails

Both rows leave ``signoff/pending``. Not run here: the same two checks on the layout of
``top_route_7``.
