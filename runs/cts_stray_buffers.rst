Repair buffers dragged back into their regions
==============================================

Run: ``make final`` on ``6efea29`` with both modes and the port buffers, the
first time.

The clock tree stage ended 141 ps short, on the root gate's enable, although
its setup repair had finished at +18.0 ps. The path ran through the core
reset's buffer tree, with two buffers far from their loads::

    rebuffer4307/Y (INVx1_ASAP7_75t_L)     28.0 fF  slew 359.1  177.5 ps
    rebuffer4547/Y (BUFx2_ASAP7_75t_SL)    39.9 fF  slew 229.4  136.9 ps
    u_root_gate.u_icg/ENA                  slack -141.2

The legalization after repair had moved cells by up to 155 um and lengthened
the wires by 5%. Repair places its buffers and inverters where the timing
wants them and may give them the region group of a cell they serve (here the
scan enable and reset trees). Of the 394 cells moved over 10 um, all were
such buffers, outside the region of their group, and the legalizer pulled
each back inside it: ``buf5848`` went from x = 4.7 um to the east region at
x = 159.3 um. ``repair_timing -skip_cell_moves`` changed nothing.

Before each legalization the stages now take a buffer, inverter or delay cell
out of its group when it stands outside its region (489 cells here).

================================  =======  =====
figure                            before   after
================================  =======  =====
largest move in legalization, um  154.8    1.4
wire length added, %              5        0
worst setup at the end, ps        -141.2   +5.2
worst hold at the end, ps         +8.9     +9.0
================================  =======  =====

The region densities after the tree stayed between 35% (window) and 76%
(ring), so no region was too full to hold its cells.
