IR drop on the register files' clock cells of 1.1
=================================================

Runs: the whole sign-off run on the 1.1 layout (final DEF ``181e7c82``, the
release build of ``e4cacd4``), whose ``ir`` folder holds the voltage of every
cell's supply node on each rail, read by ``flow/ir_cells.py``. The loads come
from ``flow/ir_cell_loads.tcl`` in OpenSTA, on the final netlist with that
run's typical parasitics. The power of each cell is the one that the ir
check's own analysis script lists, at TT over the busy window of the
workload run. Distances are along the cell's rail, from its supply node to
the nearest stack of that net, which ends in a VIA23 under an M9 strap.

Clock cells
-----------

===================================  ================  =======  =======  ========  ======  =========  ======  =========
cell                                 x, y um           master   load fF  power uW  VDD mV  to VDD um  VSS mV  to VSS um
===================================  ================  =======  =======  ========  ======  =========  ======  =========
``sram_clock_0`` to ``_2``           25.2, 40.5-111.2  BUFx12f  50.4     38.0      2.13    0.33       6.08    2.97
``sram_clock_3`` to ``_5``           42.1, 40.5-111.2  BUFx12f  50.4     38.0      2.13    0.33       6.07    2.97
``sram_clock_6``                     59.0, 40.0        BUFx12f  50.4     37.9      10.83   6.80       13.33   9.44
``sram_clock_7``                     59.0, 75.6        BUFx12f  50.4     37.3      10.43   6.80       13.92   9.44
``sram_clock_8``                     59.0, 111.2       BUFx12f  50.3     37.8      10.40   6.80       13.20   9.44
``u_line_buffer.u_sram_gate.u_icg``  71.3, 76.7        ICGx4    41.2     25.9      4.42    5.43       7.03    2.79
``u_root_gate.u_icg``                70.2, 76.7        ICGx3    3.7      4.4       7.16    4.38       5.49    1.74
``clkbuf_0__09437_``                 71.9, 76.7        BUFx24   39.3     37.0      8.30    6.10       7.50    3.46
===================================  ================  =======  =======  ========  ======  =========  ======  =========

The worst cells of both rails are the three buffers that drive the register
files of the array's east column. They stand at the west end of the rows
beside the array, where the rails end, so their current has one way to the
stacks, 6.8 um to VDD and 9.4 um to VSS. The same buffers in the two column
channels stand 0.3 and 3.0 um from the stacks and drop 2.1 and 6.1 mV. The
register files' clock gate, the root gate and the first trunk buffer stand
together between the first two pairs east of the array and drop 7 to 8 mV.

Each buffer drives 50 fF, the two 25 fF clock pins of its register file, and
draws about 54 uA. Over 9.4 um of M1 and M2 rail in parallel, about 28 ohm a
micron, that alone gives 14 mV, which is what the analysis reads. So the drop
on these cells follows their own load, and a larger load on the register
files' clock (an ECO on that net, or a macro model with larger clock pins)
raises it in proportion. The register files' own current flows through the
pairs over the array columns and does not reach these rails (run record
"Register file power in the IR check").

What follows for 1.2
--------------------

- A pair at the start of the rows beside the array, so that the east
  column's buffers stand within a micron or two of both stacks, as the
  channel buffers do.
- The pitch east of that pair kept near 20 um, counted from it, and the
  clock gate and the trunk's root kept near a pair.
