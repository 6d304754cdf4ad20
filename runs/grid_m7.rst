M7 straps in the power grid
===========================

The first grid had M5 and M6 straps under an M8 and M9 mesh, with a via
connect from M6 straight to M8. The grid generator could not join the two,
because M6 and M8 both run east to west and never cross. Every cell and
macro was cut off from the M9 pins.

::

   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (143.1000, 227.8890) on M6 for nets: VDD, VSS
   [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 4768 cell and 16 block pins.
   [ERROR PDN-0179] Unable to repair all channels.

We added vertical M7 straps of 0.544 um at the 21.6 um pitch of the M9
straps, joined to M6 with a via cut pitch of 0.078 um and to M8 with the
default vias. The grid then passed ``check_power_grid`` on both nets.

::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

A pair of straps covers about 18 of the 337 M7 tracks in each 21.6 um, about 5%. The run was made on a
small development netlist with the block's ports, macros and trial outline,
before the full RTL was in. The via spacing of the new arrays has not been checked by the rule
deck yet, because nothing has been routed.
