Run 1: trial synthesis and the receive skid depth
==================================================

The first synthesis of each level counted cells per unit against the plan's estimates of 25,000 cells for a port and
20,000 for the top's own logic (design review finding R9). Synthesis ran at 943 ps with the functional constraints,
the port partitions kept as instances at the top.

.. csv-table:: Port, per unit, RX_SKID = 3 (the synthesis that run 3 placed)
   :header: unit, cells, registers

   injection queue (16 beats), "15,853", "8,386"
   receive FIFO, "3,349", "1,323"
   transmit FIFO, "3,123", "1,196"
   receive skids and rxo register, "3,037", 966
   credit unit, "1,320", 320
   receive check, "1,255", 351
   xin buffer, 972, 796
   transmit arbiter, 819, 136
   config, 578, 262
   total with synchronizers and glue, "30,960", "13,779"

RX_SKID moves the port's size little: in the trial synthesis, 3 flits per class gave 30,086 cells against 30,261 at 4
(synthesis varies by about 150 cells a module between identical runs).
RX_SKID is set to 3, the value nearest the planned 25,000 cells, and the port stays 20% over the plan. Most of the
port is the injection queue, which the design holds at 16 beats of 512 bits (two largest packets, so that a complete
packet can load while the previous one is sent). The plan's port size is corrected to about 31,000 cells
(30,960 in run 3's synthesis), and its outline grows from 114 x 57 um to 155 x 77.5 um.

The top's own logic came to 108,634 cells and 29,608 registers in the first synthesis: eight transit controllers of
about 8,200 cells each, the sprayer with its pick (15,800), ejection with eight 512-bit beat gathers (13,200) and the
crossbar (7,600). The plan counted 11,000 flops for the top; the design holds about 29,000, mostly 128- and 512-bit
datapath registers (ejection gathers, sprayer beat buffer, transit output and landing registers). Run 2 removed the
waste that was found. The remaining size is the function's, so the plan's size is corrected, not the design padded
or cut. Sign-off's size limit for the top is 60,000 synthesized cells (1.5 times the planned 40,000), so the top's
size check is listed as open in signoff/pending.

Figures from this run are synthesis estimates: layout adds buffers, repair and the clock tree.
