Partition scan shift, run 1
===========================

``make partition-scan-sim`` shifts a pattern through both scan chains of the partition's final
netlist (partition_route_3, commit c479b68) in Icarus with the kit's cell models, and checks
that it comes out of each ``scan_out`` after the chain's length. The chains hold every
flip-flop, the registers behind the 73 clock gates included, whose test enables the stitching
joins to ``scan_en``:

.. code-block:: text

   chain 0 length 1276
   chain 1 length 1275
   SCAN PASS 2 chains, 2551 flip-flops

The same script run on a copy of that netlist with the scan input of one flop in chain 1 tied
low (the ``SCD`` pin of the flop that takes ``u_seed_queue.entry_seed[73]``) fails, as it must:

.. code-block:: text

   SCAN FAIL chain 1 passes no one within 2567 cycles
   SCAN FAIL 1 errors

The top's chains are not stitched yet, so the top has no such run.
