agg_slice hold buffers
======================

The routed slice of 39,892 synthesized cells carried 6,743 hold buffers, 5,342
from the repair after the clock tree and 1,401 from the repair after global
routing. We traced each chain of buffers from its driver to the pins it feeds
on the routed database.

.. code-block:: text

   [INFO RSZ-0046] Found 2744 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5342 hold buffers.
   [INFO RSZ-0046] Found 257 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1401 hold buffers.

Three causes accounted for nearly all of them.

Scan chains. 2,615 buffers sat between a QN and the next SI. The chains were
stitched by location after global placement, so neighbours in a chain often
hung on different leaves of the tree. A QN to SI path has only about 30 ps of
delay at FF, while the repair asks for 20 ps (10 ps of uncertainty and 10 ps
of margin) on top of the arrival difference between two leaves, with the 5%
derates on the part of the tree they do not share. The chains are now
stitched a second time after the tree, before repair. A flip-flop is ordered
first by the centre of the flip-flops on its leaf net and then by its own
place, so a chain runs through one leaf at a time and only the steps between the
398 leaves can need a buffer. A scan output now keeps a buffer of its own,
which the first stitch used to remove along with the RTL's constant.

Delay cells barred. Hold repair could only use BUFx2 and BUFx4 at about 12 ps
each at FF, because the kit's own list of cells not to use bars every ``*xp*``
cell, and with them the delay cells HB1xp67 to HB4xp67. The layout now names
the other ``xp`` families instead, and repair takes one HB3xp67 where it took
three buffers. Synthesis keeps the full list.

Port inputs. 3,591 buffers sat after the input buffers of the spine ports,
about three on each of the 1,256 inputs. The SDC gave every input a minimum
delay of 0 after the slice's mean clock arrival, while the clock budget between
the levels guarantees 15 ps (a top register at most 25 ps early, with at least
40 ps of the top's own delay behind it). On top of that, the reference register
is timed with the early derate and the capturing register with the late one,
without credit for the tree they share, which costs 16 to 24 ps at FF.

.. code-block:: text

   Before, minimum input delay 0, BUFx2 only
   load_data[5] (in)                                 157.7
   input1403/Y (HB1xp67_ASAP7_75t_R)                  179.3
   hold13245/Y, hold13246/Y, hold15743/Y (BUFx2)      218.1   data arrival
   u_io.load_data_q[5]$_DFF_P_/CLK                    177.3   (reference register at 154.6)
                                                       24.5   slack (MET), corner fast

   After, minimum input delay 15 ps, delay cells allowed
   load_data[5] (in)                                 142.8
   input1396/Y (HB1xp67_ASAP7_75t_R)                  160.6
   hold10650/Y (HB1xp67_ASAP7_75t_R)                  173.5   data arrival
   u_io.load_data_q[5]$_DFF_P_/CLK                    147.8   (reference register at 124.0)
                                                        8.9   slack (MET), corner fast

The inputs now take the budget's 15 ps, and the output budget moved to the
same derivation (359 ps late, 5 ps early). Most inputs still need one small
delay cell, because of the derates and because the port registers near the
north edge are clocked about 10 ps after the mean.

We also tried a hold margin of 5 ps after global routing. Sign-off then
failed hold by 0.1 ps on ``gather_in_data[1020]``, because it chose a
different reference register for the port budget than the flow had, and the
margin stays at 10 ps. The count barely moved with it anyway (1,615 cells at
5 ps, 1,616 at 10 ps), since the repair also pads endpoints that meet the
margin narrowly.

The second column is the rebuild with all of these changes. Its synthesis gave
40,449 cells, because the port budgets changed with it.

.. list-table::
   :header-rows: 1

   * - Hold cells by the pins they feed
     - Before
     - After
   * - Spine port inputs
     - 3,591
     - 1,679
   * - Scan chains (SI)
     - 2,615
     - 209
   * - SRAM inputs
     - 336
     - 452
   * - Other flip-flop inputs
     - 203
     - 605
   * - Inserted in all (tree, global route)
     - 6,743 (5,342, 1,401)
     - 2,945 (1,713, 1,232)
   * - Area of the hold cells
     - 545 um2
     - 183 um2
   * - Routed utilization
     - 64.1%
     - 62.6%
   * - Clock tree latency and skew (flow)
     - 311 to 333 ps, 22 ps
     - 265 to 297 ps, 33 ps
   * - Sign-off hold slack, worst corner
     - not run on this layout
     - +7.3 ps
   * - Sign-off setup slack
     - not run on this layout
     - +23.5 ps

The tree is built as before and stays within the slice's clock budget (about
300 ps of insertion and at most 50 ps of skew).

Not done: the SRAM inputs took more hold cells than before. Their clock pins
are clocked with the registers that drive them, and the typical-only view asks
50 ps of hold at every corner. Clocking the macros one tree level earlier
would cure most of them, but setup into the weight macros has only 42 ps at
SS, about what a leaf buffer costs, so we left it. The operand buffer's data
inputs also took more (255 of the 605 on other flip-flops), and we have not
traced why. The remaining port-input cells need the budget change above.
