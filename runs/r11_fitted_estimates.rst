R11 Fitted wire capacitance before routing: the channel mouths overflow
=======================================================================

A trial on the flow of commit 96697f7 with the wire estimates of every
stage from placement on taken from the fit of R09 (Metal2 to Metal5 at
1.75, 1.90, 2.11 and 2.01e-4 pF/µm, signal and clock wires at 1.95e-4),
6 threads. It was stopped at global route and not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (platform estimates)
     - R11 (fitted estimates)
   * - after CTS, setup / hold, slow
     - +0.124 / +0.105 ns
     - +0.080 / +0.029 ns
   * - setup WNS on global routes before repair, slow
     - −1.322 ns
     - −2.635 ns
   * - after repair and incremental route: setup WNS / TNS, slow
     - −0.131 / −0.144 ns
     - −0.612 / −1.891 ns
   * - global route overflow after the repair
     - 0
     - 6 (station 1's mouth), 5 after routing every net again
   * - first global route with Metal3 at 0.25 in the channels
     -
     - 86 (Metal3 28, Metal5 51), at the mouths of stations 0 to 3

The fitted values show the long nets as they are, so placement and the
tree repair added buffers and upsized drivers, and the cells at the mouths
of the left column took the last horizontal tracks out of the channels.
A lower Metal3 adjustment over the channels did not give them back.

Decided: the estimates before routing stay the platform's, and the fitted
values serve only the ECO after routing, for the nets that it changes.
Setup that the platform's estimates hide is left to the ECO, which repairs
on extracted parasitics.
