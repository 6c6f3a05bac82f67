Register port and clock domain crossings
========================================

The register port is split in two. ``u_host`` (``defrag_ahb_port``) runs on
``hclk``. It answers the AHB-Lite transfers, holds ID, HOST_STATUS, EVENTS and
IRQ_ENABLE, and drives the ``hclk`` side of the core handshake.
``u_core_port`` (``defrag_core_port``) runs on ``core_clk``. It turns each
request into one command for the core register decoder, and it carries the
awake flag and the seven event toggles back to the port. Every signal between
the two halves leaves a flop and enters a two-flop synchronizer
(``defrag_sync``), or is held data that is read only after its synchronized
flag. The cycle counts below are for ``hclk`` at 2.0 ns and ``core_clk`` at
941 ps.

Core accesses
-------------

We use a four-phase handshake. Address, write flag and write data are held
while ``request`` is high.

#. The address phase is taken on an ``hclk`` edge. From the next cycle on,
   ``hreadyout`` is low.
#. At the end of the first data-phase cycle, where ``hwdata`` is valid, the
   port loads the held fields and raises ``request``. It waits first if the
   previous handshake has not returned to idle.
#. ``u_core_port`` sees the request two or three ``core_clk`` edges later. It
   copies the held fields into its own command registers and pulses
   ``command_valid`` for one cycle. These registers keep the command steady
   for the decoder however long it takes.
#. With ``command_done`` the read data is held in ``response_rdata``, and
   ``acknowledge`` rises one cycle later.
#. The port sees ``acknowledge`` two or three ``hclk`` edges later. It drops
   ``request``, takes the read data, and ends the access with OKAY.
#. The core clears ``acknowledge`` after it sees ``request`` low. When the port
   sees it low, the handshake is idle (HOST_STATUS.busy falls).

.. list-table:: Access lengths
   :header-rows: 1

   * - Access
     - Data phase (``hclk`` cycles)
   * - Port register (below ``0x010``)
     - 1 (no wait state)
   * - ERROR response
     - 2
   * - Core access, decoder answers in the cycle of ``command_valid``
     - 6
   * - Core access, decoder answers one cycle later
     - 6 or 7
   * - Core access, decoder answers 6 cycles later
     - 9
   * - Core access, decoder answers 40 cycles later
     - 25
   * - Core access straight after another core access
     - 7 to 9

With the address phase, a core register access therefore takes 7 ``hclk``
cycles. Each further ``core_clk`` cycle that the decoder takes adds about half
an ``hclk`` cycle. A core access that follows another one waits one or two
cycles more for the handshake to return to idle.

A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are high.
SEQ and NONSEQ are treated alike. IDLE and BUSY transfers get OKAY with no
wait state. A transfer with ``hsize`` other than 2 or ``haddr[1:0]`` other
than 0 gets the two-cycle ERROR response and no request is raised. A core
access while the port sees ``core_awake`` at 0 also gets ERROR. Read data is
0 outside the last cycle of a read.

Awake flag
----------

``core_awake`` is a flop in the core domain. It is cleared on the first
``core_clk`` edge of a core reset and set on the first edge after the reset
ends. The port synchronizes it, shows it in HOST_STATUS[0] and uses it as
follows:

- A core access that starts while the flag reads 0 gets ERROR at once.
- If the flag falls while the port waits for the core, the port drops
  ``request`` and ends the access with ERROR.
- Event detection stops while the flag reads 0 (see Events).

The port sees the fall within three ``hclk`` cycles of the core reset
reaching the core, which is up to one ``core_clk`` cycle for the flag and then
two or three ``hclk`` edges for the synchronizer. Because a core reset lasts at least
four ``core_clk`` cycles and the release takes two more, the flag stays low
for at least six ``core_clk`` cycles (5.6 ns, more than two ``hclk``
periods), so the port always sees it fall.

Events
------

Each event pulse from the core sets a pending bit. When the spacing counter
is 0, every pending event changes its toggle and the counter is loaded, so
that no toggle changes again for five ``core_clk`` cycles (4.7 ns, more than
two ``hclk`` periods). Events that arrive meanwhile stay pending. Several
events of one kind inside those five cycles give one change, so they set the
sticky bit once and never cancel each other. An event reaches its toggle one
to five ``core_clk`` cycles after its pulse. The seven toggles share the one
spacing counter.

On the port side each toggle passes a synchronizer and is compared with its
value one cycle earlier. A difference sets the EVENTS bit. The comparison is
made only from the second ``hclk`` cycle in which the port is out of reset
and the flag reads 1. A change that arrives before that is taken into the
reference and lost. ``irq`` is formed from EVENTS and IRQ_ENABLE with no
register in between, so it follows a write to either in the next cycle.

Resets
------

Each reset synchronizer (``defrag_reset_sync``) clears both of its flops at
once when its pin falls, and releases on the second rising edge of its own
clock after the pin rises. Everything else in the two halves uses that
output as a synchronous reset, or has no reset. The synchronizers and the held
fields and data have no reset. The event toggles are cleared only in the
fourth cycle of a core reset, after ``core_awake`` has fallen.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Behaviour
   * - Core reset alone
     - The command logic, the pending events and the spacing counter are
       cleared. Event pulses during the reset are ignored. The toggles return
       to 0 in the fourth cycle of the reset, three ``core_clk`` cycles
       (2.8 ns, more than one ``hclk`` period) after ``core_awake`` falls, so
       the port has stopped detecting before they move and sees no event
       from the reset itself. In a four-state simulation this also gives
       the toggles a known value after the first core reset. A core
       access in flight ends with ERROR. After the reset the core takes no
       request until it has seen the synchronized request low, so a request
       raised before the reset is never made after it.
   * - Port reset alone
     - State, ``request``, EVENTS and IRQ_ENABLE are cleared on the first
       ``hclk`` edge of the reset, and ``hreadyout`` is high from that edge.
       A command that the core has already taken is finished, but it is not
       acknowledged if the core saw the request fall first. A request that
       the core never saw high is not made. ``core_awake`` reads correctly in
       the first cycle after the release.
   * - Both together
     - Each half comes out of reset on its own clock. The port reports the
       core asleep until ``core_awake`` has crossed.

The port's reset ends on the second rising edge of ``hclk`` after
``hresetn`` rises. The first address phase it takes is the one sampled on the
next edge. That first transfer is answered normally, and a core access there
is made if ``core_awake`` reads 1. If a handshake cut by the reset is still
returning to idle, the access waits for it.

Note that a request raised after a core reset has begun, but before the port
has seen ``core_awake`` fall, can reach the core after the reset. The core
then makes it once, and the access still ends with ERROR.

Test mode
---------

With ``test_mode`` at 1, both reset synchronizer outputs are held high and
the clock muxes (``defrag_clock_mux``) select ``tclk``. The reset pins still
clear the synchronizer flops, which stay off the scan chains.
``defrag_clock_gate`` wraps ``ICGx1_ASAP7_75t_R``. Its enable is latched
while the clock is low, and its test enable (``scan_en`` at the top) opens the
gate.

The event toggles are cleared only in the fourth cycle of a core reset, as
the table above gives. A four-state simulation must therefore hold the first
core reset for at least four cycles, or the toggles stay unknown, EVENTS
reads X, and no event is ever seen.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 30 22 30 18

   * - Signal
     - From
     - To
     - Scheme
   * - ``request``
     - ``u_host`` (``hclk``)
     - ``u_core_port.u_request_sync``
     - synchronizer
   * - ``request_write``, ``request_address[11:2]``, ``request_wdata[31:0]``
     - ``u_host``
     - ``u_core_port`` command registers, loaded on the synchronized request
     - qualified
   * - ``acknowledge``
     - ``u_core_port`` (``core_clk``)
     - ``u_host.u_acknowledge_sync``
     - synchronizer
   * - ``response_rdata[31:0]``
     - ``u_core_port``
     - ``u_host`` read data register, loaded on the synchronized acknowledge
     - qualified
   * - ``core_awake``
     - ``u_core_port``
     - ``u_host.u_awake_sync``
     - synchronizer
   * - ``event_toggle[6:0]``
     - ``u_core_port``
     - ``u_host.u_event_sync`` (seven independent bits)
     - synchronizer
   * - ``core_rst_n``, ``hresetn``
     - pins
     - the reset synchronizer of each domain
     - reset
   * - ``test_mode``
     - pin
     - reset synchronizers, clock muxes
     - static
