Integration
===========

``mpc`` is handed to the chip as one hardened block with the views below.
It is not signed off: the README lists the open items, each with its
figure.

Views
-----

``make views`` writes them from the final database into ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - content
   * - ``mpc.gds``
     - layout, streamed with the platform's layer map; the eight
       ``fakeram_256x128`` banks are abstracts without layout of their own
       and are merged at the chip
   * - ``mpc.lef``
     - abstract, pins on M4 and M5, supply pins on M9, obstructions
       over the occupied layers
   * - ``mpc_ss.lib``, ``mpc_ff.lib``
     - timing models at SS and FF, each written in a session with only its
       corner loaded and from constraints without a driving cell on the
       ports
   * - ``mpc.v``
     - netlist with the scan chains
   * - ``mpc.spef``
     - OpenRCX parasitics, one rule set for both corners
   * - ``mpc_func.sdc``, ``mpc_shift.sdc``
     - the constraints of each mode as OpenSTA reads them on the final
       database, with the register that each port budget counts from
       written out

Arcs through the banks rest on their typical-only timing view with a 10%
derate, so the models are estimates there.

Supplies
--------

``VDD`` and ``VSS`` are pins on the M9 straps, 1.6 um wide at a 20 um
pitch. The block's static drop of at most 3% a rail assumes one bump a rail
every 50 um along each strap, the two rails offset by half a pitch, as
listed in ``signoff/mpc.sources.toml``. The chip's own drop comes on top.

Clocks and ports
----------------

The three clocks are asynchronous to each other. Port budgets count from
the clock's arrival at a register near the mean of its tree, so the top
must deliver the clock to the block's port with its own latency balanced
against that arrival.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input budget
     - output budget
   * - fill port
     - ``clk_core``, 1.000 ns
     - 400 ps
     - 400 ps
   * - pixel port
     - ``clk_pix``, 2.439 ns
     - 1,100 ps
     - 1,100 ps
   * - register ring
     - ``clk_ring``, 10.000 ns
     - 5,000 ps
     - 5,000 ps

The resets assert asynchronously and are released inside the block, as
the Resets section of the specification describes, and only their skew
into the synchronisers is bounded (1 ns). ``ring_node_id`` is a strap.

Scan
----

``scan_mode`` high bypasses the reset synchronisers and opens every clock
gate. ``scan_en`` selects the shift path, and every clock shifts at 10 ns.
Each of the 16 chains runs from ``scan_in[i]`` to ``scan_out[i]`` within
one clock domain: chains 0 to 13 on ``clk_core`` with 1,606 or 1,607 flops,
chain 14 on ``clk_pix`` with 245, chain 15 on ``clk_ring`` with 351 (run
``flow_f``). The chains invert, since the scan flops have only an inverted
output.
