Run 2: the top's area and its cross-module timing
==================================================

After run 1 the top's own logic was 112,914 cells in a same-tree comparison, and the synthesis estimate missed
943 ps by 168 ps. The worst path ran from a transit's ``xout_target`` through the crossbar's round robin to
``xout_ready`` and back into the transit's read scheduler (-145 ps), and the next from the ``m_axis`` register to
its pin (-125 ps).

Changes:

- The transit keeps only a next link, a last flag and four abort flags per chunk. The output and target of a class 0
  packet are kept once per packet in a 28-entry queue (224 flits in packets of at least 8 flits). Free chunks are taken
  ahead into a spare register, and the output landing slots are written by pointer, so their enables no longer depend
  on the consumer's ready and synthesis gates their clocks.
- The crossbar takes each transit's flit into a one-flit input register on that transit's clock. A transit's ready is
  that register's empty flag, so no arbitration result returns to a transit within the cycle. An empty input register
  is passed on the way to the output register, so the relay keeps 9 cycles.
- Arbitration in the crossbar outputs and in ejection keeps the owner one-hot with a stored mask, so no index is
  decoded ahead of the wide selects. The ``m_axis`` register is held inverted, so the flops drive the pins directly.

.. csv-table::
   :header: figure, before, after

   top's own cells, "112,914", "about 97,000"
   top's own registers, "30,845", "29,439"
   one transit controller, "8,751", "6,892"
   synthesis estimate against 943 ps, -168 ps, -26 ps (varies by about 40 ps between identical runs)

The top bench passed all its runs before and after. The crossbar's input registers added about 1,100 flops, which
synthesis leaves with hold multiplexers rather than clock gates.
