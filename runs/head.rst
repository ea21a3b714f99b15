Run head: the stages after placement in make
============================================

Commit 24c4fdc with a clean ``rtl/``, run in a scratch folder because the
RTL in the tree was being changed and did not synthesize at that moment.
It was the first run of the whole flow, from synthesis to the GDS, through
``make`` targets, with the stages after placement called through their own
wrapper variable.

Two faults of the earlier flow were mended first.

The read data of every single-port SRAM broke its capacitance limit in
repair, whatever the load::

  [WARNING RSZ-9601] The capacitance limit, less the margin, is still not
  met at 224 driver(s), such as u_code_select.u_codes.u_sram/A_DOUT[32].

The sign-off platform's copies of those Liberty files give ``A_DOUT`` a
``max_capacitance`` of ``"6.4e-14"`` in a library counted in pF. The
sign-off mends the value to the kit's 0.064 before timing, so the flow now
reads the kit's own SRAM Liberty at every stage and corner, which differs
from the platform's copy in that line alone. The abstracts stay the
platform's, as the sign-off reads them.

The sign-off's electrical check had failed on the port buffers of the
earlier layout (``port_buffers: 58 ports meet logic with no buffer or pad
between: frame_strobe, pk_data[0], pk_data[10] ...``). Detailed placement
now runs ``buffer_ports`` and buffers ``scan_mode`` and ``scan_en``, which it
leaves out, with ``insert_buffer``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Capacitance misses found by placement repair
     - 240 (224 left unmet)
     - 12 (none left)
   * - Port buffers
     - none
     - 61 inputs, 74 outputs, ``scan_mode``, ``scan_en``
   * - Setup slack after detailed placement (ideal clocks)
     - +0.21 ns
     - -0.07 ns
   * - Setup slack, final, slow corner
     - not routed
     - +0.28 ns
   * - Hold slack, final, fast corner
     - not routed
     - +0.10 ns
   * - Router violations, antenna violations
     - not routed
     - 0, 0
   * - Sign-off ``electrical`` and ``slack`` (``--only``)
     - ``port_buffers`` failed
     - 19 of 19 and 36 of 36 passed

The port buffers cost 0.28 ns at detailed placement, and the repair after
the clock tree won it back. The ``clocks`` check of that partial run was
stopped unfinished, because the RTL had moved on by then.
