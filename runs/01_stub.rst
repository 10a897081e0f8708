=============================
Run 01: stand-in top, ORDER 5
=============================

1 Purpose
=========

The floorplan, grid and placement scripts were first run on a stand-in top
with the real ports, the nine macros and about 12,000 cells, before the RTL
was complete.

2 Cause and fix
===============

The first grid left the Metal1 rails just outside each capture macro's halo
without a via to TopMetal1 (PDN-0257 on all seven macros), because the macro
grids removed the core straps over macro and halo alike. The macro grids now
have no halo of their own, and the core straps run up to the macro edge. The
rows stay cut 40 um from every macro.

The table below compares the grid before and after.

=========================  ==========  =========
Figure                     Before      After
=========================  ==========  =========
PDN-0257 warnings          7           0
check_power_grid, VDD/VSS  pass        pass
=========================  ==========  =========

3 Not checked
=============

Nothing was routed. The stand-in's timing says nothing of the real design.
