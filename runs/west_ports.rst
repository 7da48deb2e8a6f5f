West ports
==========

The requirement puts the XGEM and bandwidth-map ports on the west edge.
Release 3.0 had them on the south edge east of the grant map, and the
floorplan check had been changed to pass that. This record gives the trials
that moved the 144 ports (``xgem_*`` 77, ``bmap_*`` 67) to the west edge of
the band. Each trial rebuilt the top from its floorplan on release 3.0's
partition and the top RTL of commit ``09440ba``, with ``make flow`` at 8
threads, in build folders ``t1`` to ``t5``. The base is the same tree with
the ports on the south edge (build ``main31``).

Cause
-----

The west edge of the band has two parts. Beside the grant map (y 8 to
199 um) only Metal5 crosses the SRAM, whose blockages cover Metal1 to
Metal4, and TopMetal1 carries the grid. Above it the corridor (y 209 to
308 um) carries the pins of ``u_part0`` and the grant map's data east on
Metal3 and Metal5, with ``u_part0``'s scan ports on the west edge.

With the ports on Metal3 beside the grant map (``t1``) or on Metal5 there
(``t2``), the placer drew the cells on the ports west, into the corridor
(1,400 cells against 1,101 in the base) and into the channel west of the
grant map (202 against 40). Their nets then had to leave the corridor to
the east, and global routing failed::

   [WARNING GRT-1285] 640 nets must cross the edge of the area from (0.0, 187.2)
   to (806.4, 316.8) um, but at these settings the router counts 521 tracks across it

Fix
---

* The ports lie on Metal5 beside the grant map, on the free tracks between
  the reserved ones (``flow/pins_desync_top.tcl``).
* The 151 cells on the ports are held in a region east of the grant map,
  120 um wide and as high as the SRAM (``flow/ingress_region.tcl``), so
  that the port wires cross the SRAM straight on Metal5 below the corridor
  (``t3``). Global routing then ended, with an overflow of 298 tracks.
* The pins are as wide as a Metal5 wire (0.2 um). At 0.3 um those next to
  a reserved track were 0.17 um from its blockage, and detailed routing of
  ``t3`` left 72 Metal5 spacing violations, all at those pins (``t4``
  ends with none).
* On ``t4`` the sign-off command's electrical check failed one pin: a
  ``sg13g2_buf_1`` that the routed repair had put in for hold drove the
  grant map's ``A_DIN[8]`` at 0.604 ns against 0.595 ns. The routed repair
  now repairs slew and capacitance again after the hold repair (``t5``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Build
     - Ports
     - Global-route overflow (tracks / edges)
     - Detailed-route violations
     - Flow setup / hold after the routed repair (ns)
     - Sign-off checks run
   * - ``main31``
     - south edge
     - 40 / 40
     - 0
     - +0.198 / +0.112
     -
   * - ``t1``
     - west, Metal3, free placement
     - failed (GRT-0116)
     -
     -
     -
   * - ``t2``
     - west, Metal5, free placement
     - failed (GRT-0116)
     -
     -
     -
   * - ``t3``
     - west, Metal5 0.3 um, region
     - 298 / 195
     - 72
     -
     -
   * - ``t4``
     - west, Metal5 0.2 um, region
     - 298 / 195
     - 0
     - +0.149 / +0.107
     - crossings, slack pass; electrical 17 of 19
   * - ``t5``
     - as ``t4``, repair after hold
     - 298 / 195
     - 0
     - +0.144 / +0.107
     - electrical and slack pass (+0.252 / +0.105)

``make check-floorplan`` passes ``t5`` and fails the base with 144 faults,
one for each port on the south edge. The overflow of ``t4`` and ``t5`` is
mostly vertical, in the channel west of the grant map and at the SRAM's
north edge between x 400 and 900 um, where the port wires turn. It was not
worked on further, and it stays listed (top-overflow).
