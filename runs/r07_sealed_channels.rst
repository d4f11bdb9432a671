R07 and R08 Sealed memory channels: global route converges
==========================================================

Flow files of commit 578d0da and 90ce0ea (``make global_route``, 8
threads). The cause found in R05 and R06 was that the placer does not know
that nothing crosses a bank vertically, so it put cells that share a net
with a channel above or below the banks, and repair buffered long nets
along Steiner trees that cross the column. A new stage,
``flow/channels.py``, now runs before global placement. It places a tie
cell at each tied memory pin, each store read-data register at its data pin,
and a buffer at each mask data pin, and gives every net that leaves a
channel a buffer of its own in the mouth. Soft blockages keep other logic
out of the channels. Scan chains pass through a channel in along one bank
and out along the other.

To judge placements without routing, a scratch script (not kept) counts
the driver-to-load connections whose every L or Z route would have to cross
a bank, and the detour that each needs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R07
     - R08
   * - mouth buffers
     -
     - inside the channel
     - outside the mouth
   * - connections that must detour round a bank, placed
     - 2,119 (727 mm)
     - 341 (42 mm)
     - 73 (22 mm)
   * - placed setup WNS, slow, ideal clocks
     - +0.206 ns
     - +0.184 ns
     - −0.017 ns (recovery, ``test_mode`` to matcher resets)
   * - after CTS, setup / hold, slow
     - +0.040 / +0.048 ns
     - +0.115 / +0.045 ns
     - +0.124 / +0.105 ns
   * - global route overflow (Metal2, 3, 4, 5)
     - 5,735, 4,506, 5,830, 1,100
     - 386, 207, 885, 70
     - 0
   * - global route wire length
     -
     - 6.28 m
     - 6.05 m
   * - setup WNS / TNS on global routes, slow
     - −7.97 / −2,356 ns
     - −0.971 / −150.7 ns
     - −1.649 / −70.6 ns
   * - hold WNS on global routes, slow / fast
     - −0.81 ns
     - −0.205 / −0.179 ns
     - −0.229 / −0.155 ns

R07 left 1,548 overflow, all of it over station 1's banks. The repair of
the long shared write-data nets had put a ``buf_8`` inside station 1's
channel, because the mouth buffers stood just inside the mouth and the
Steiner tree joining them ran up the column. Address multiplexers sat just
above station 1's upper bank. R08 moved the mouth buffers 20 to 100 µm
outside each mouth, so that the trees run beside the column, and the
scan chains no longer step from channel to channel across the banks.

.. image:: r08_global_route.png

Global route then converges with no overflow. The remaining setup misses
on global routes are in the store's write-data path from the finder's
cluster counts (finder to ``u_store.write_data``, −1.649 ns) and the
matcher's station select, where the write-data registers stand along the
column's edge and their select lines have 0.1 to 0.17 pF. R08 did not
repair timing after global route, which the next run adds.
