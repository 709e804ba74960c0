Top grid against our IR estimate
================================

Our IR estimate (``scripts/check_signoff_top.tcl``, partitions at 44.7 mW each) was split by
layer on the floorplan of the top, built with the placed abstract of run lg-13, by solving the
estimate's resistor network as written by ``write_pg_spice``. The solve gives the estimate's own
65.10 mV on VDD. The worst point lies in ``u_lg0``.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - VDD drop at floorplan
   * - Along the partitions' M6 pin straps, from the nearest M7 strap (12.1 and 14.1 um away,
       1.32 ohm/um) to their middle, where the abstract draws each partition's 71 mA
     - about 37 mV
   * - Bump to M9, at the far end of a 1.6 um M9 column beyond its last bump
     - up to 22 mV
   * - M9 to M8 and across M8
     - 3 to 4 mV
   * - M8 to M7 and along M7
     - about 3 mV

Only 8 M7 straps a rail stand over each partition. The west edge had VDD bump columns only and
the east edge VSS only. The layer resistances come from the platform's RC settings, since the
kit's technology LEF gives none.

Commit 2cd47a8 changes the grid: four M7 pairs at the minimum spacing from the pin straps'
middle in the gap over the sensor's x range (which holds no pin column), then a pair every
5.4 um; M8 pairs every 5.4 um at 1.7 um; M9 filling each run of bump columns of one net with
2 um straps on a 3 um pitch; edge bump columns taking the net opposite to their neighbour's; and
the bump sources file written again for the new straps.

.. list-table::
   :header-rows: 1

   * - Database
     - Before
     - After
   * - Floorplan, ties unplaced on a copy
     - VDD 65.10 mV (10.33%), VSS 62.50 mV (9.92%)
     - VDD 8.70 mV (1.38%), VSS 8.66 mV (1.37%)
   * - Placed top of run top-13 (copy, grid replaced)
     - VDD 65.2 mV, VSS 62.6 mV
     - VDD 17.7 mV (2.81%), VSS 14.1 mV (2.24%)

On the placed copy the estimate gives the top's own cells 76.2 mW at input activity 0.1, where
the sign-off run of top-13 reads 28.0 mW, so the placed figure is high. The worst placed point is
at the spine's west edge, where the M1 and M2 rails run 2.7 um to the first M5 strap. The M7
tracks over an inner partition that are free of supply straps go from 2,163 of 2,345 to 2,018,
all lost tracks in the gap without a pin column. The floorplan check passes, and CI's flow
through the top's floorplan and its early sign-off pass on commit df89ce5.

The estimate cannot judge a floorplan as written: the floorplan's 12 tie cells sit on partition
rows until placement, and ``analyze_power_grid`` stops on them (PSM-0069), so the floorplan
figures come from a copy with the ties unplaced.

The band's place follows the abstract's model of the partition's current, drawn at the pin
straps' middle; a partition drawing its current along the straps would need less of it. The pad
model (16 um square, feeding every strap of its net under it) is an assumption. Not run with the
new grid: placement, routing, the sign-off command's ir, drc and lvs.
