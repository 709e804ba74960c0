Cambrils-VPERM specification
============================

.. This draft holds the internal interfaces that the RTL units are built against. The full
   specification text is written around it.

Module names
------------

.. list-table::
   :header-rows: 1

   * - Module
     - Role
   * - ``vperm``
     - Top level: four ``vperm_lg`` instances ``u_lg0`` to ``u_lg3`` and ``u_spine``.
   * - ``vperm_spine``
     - Network stages 3 to 5, gather arbiter, micro-op sequencer, register port, sensor
       interface, reset synchronizers. Holds ``u_ts`` (``vperm_ts``).
   * - ``vperm_lg``
     - Lane-group partition, hardened. Parameter ``FOLD_ALUS`` is set by its default only.
   * - ``vperm_gather_arb``
     - Gather arbiter with pending set, index store and beat window, inside the spine.
   * - ``vperm_regport``, ``vperm_csr``
     - Register port (``rp_clk``) and the ``clk``-side registers, inside the spine.
   * - ``vperm_bank``
     - Wrapper around ``fakeregfile_128x64``.
   * - ``vperm_sync``
     - Two-flop synchronizer wrapper.
   * - ``vperm_icg``
     - Clock gate wrapper around the kit's ``ICGx*`` cell, ``SE`` on ``scan_en``.
   * - ``vperm_ts``
     - Sensor black box (views written from the sensor figures).

Partition ports
---------------

Port names of ``vperm_lg`` start with a prefix that fixes their edge, because the floorplan
scripts place pins by name.

.. list-table::
   :header-rows: 1

   * - Prefix
     - Edge
     - Contents
   * - ``op_``, ``ix_``
     - west
     - Operand slice (256 bits), the partition's 8 indices, the full 32-bit mask, and the
       handshake signals that the partition needs to capture them.
   * - ``res_``
     - east
     - ``res_data[255:0]``, ``res_we[7:0]``.
   * - ``xo_``, ``xi_``
     - spine-facing
     - Network crossings to and from the spine. A bus that carries one field per local granule
       keeps granule ``k`` in bits ``[W*k +: W]``, so the pin script can put granule ``k``'s
       outbound and inbound pins side by side.
   * - ``sq_``, ``st_``
     - spine-facing
     - Control from the sequencer and arbiter (inputs) and status to the spine (outputs).
   * - ``clk``, ``rst_n``
     - spine-facing, near the west corner
     - ``rst_n`` is the spine's synchronized ``clk`` reset.
   * - ``lg_id``
     - spine-facing
     - Tied at the top to the instance number.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west
     - Eight chains. ``scan_out`` is tied low in the RTL and stitched by the flow.

Gather arbiter interface
------------------------

``vperm_gather_arb`` runs on ``clk`` with the synchronous active-low reset ``rst_n``. Its
parameters are ``WINDOW`` (beats in flight) and ``DLV_LAT`` (cycles from a grant on its outputs
to the delivery report for it). ``TW`` is ``$clog2(WINDOW)``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - One gather micro-op: ``cmd_sew64``, ``cmd_group[1:0]``, ``cmd_lmul_log2[1:0]``,
       ``cmd_vl[10:0]`` (already clamped to VLMAX), ``cmd_masked``.
   * - ``ixb_valid``, ``ixb_ready``
     - in, out
     - 1, 1
     - One index and mask beat, in order: ``ixb_index[383:0]``, ``ixb_mask[31:0]``.
   * - ``gnt_valid``
     - out
     - 16
     - Bank ``k`` is granted this cycle (registered).
   * - ``gnt_row``
     - out
     - 16 x 7
     - Row to read in bank ``k``.
   * - ``gnt_half``
     - out
     - 16
     - 32-bit elements: 0 for granule ``2k``, 1 for ``2k + 1``. Unused for 64-bit.
   * - ``gnt_lane``
     - out
     - 16 x 5
     - Destination lane.
   * - ``gnt_tag``
     - out
     - 16 x TW
     - Beat window entry of the element, which addresses result staging.
   * - ``gnt_age``
     - out
     - 16 x TW
     - Age of the element's beat relative to the oldest beat in flight, 0 for the oldest.
       Two elements that meet at a network switch were granted in the same cycle, and the one
       with the lower (age, lane) wins.
   * - ``gnt_sew64``
     - out
     - 1
     - Width of the granted elements (all grants of a cycle share it).
   * - ``dlv_lane``
     - in
     - 32
     - Lane ``l`` delivered the element granted to it ``DLV_LAT`` cycles earlier. A granted
       element whose bit is low lost a switch and is replayed.
   * - ``ret_valid``
     - out
     - 1
     - Oldest beat retires: ``ret_tag``, ``ret_beat[4:0]``, ``ret_we[31:0]`` (granule enables),
       ``ret_last``. Beats retire in order. A gather with ``vl`` = 0 retires one beat with
       ``ret_we`` zero and ``ret_last`` high.
   * - ``busy``
     - out
     - 1
     - A gather command or beat is still in flight.
   * - ``replay``
     - out
     - 6
     - Number of elements found lost this cycle.

Element ``e`` of a 32-bit gather lies in bank ``(e mod 32) / 2``, half ``e mod 2``, row
``32 * group + e / 32``. Element ``e`` of a 64-bit gather lies in bank ``e mod 16``, row
``32 * group + e / 16``, and fills both granules of the destination pair. For 64-bit elements
the lane fields and ``dlv_lane`` use the even lane ``2j`` of the pair, and ``ret_we`` sets both
granules.

Elements with an index at or above VLMAX, and masked-off elements, take no grant and are
marked delivered at once. Result staging returns zero for every granule of a retiring entry
that no delivery wrote, so such elements read as zero. The arbiter accepts the next gather's
command and index beats while the previous gather is still retiring, so back-to-back gathers
leave no gap on the result bus.
