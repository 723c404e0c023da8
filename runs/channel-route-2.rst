channel-route-2: capture registers at the SRAM pins
===================================================

The partition was placed again and taken to global route in a separate
build folder, on 8 threads, with two changes against channel-route-1:

- The flops that an SRAM output drives are fixed at the free site nearest
  their pin before global placement, as the top's egress capture flops are.
  Sign-off of channel-route-1 read up to 82.62 fF on six SRAM outputs against
  their 64 fF limit.
- Every repair holds a net's capacitance 50% below the kit's 0.3 pF. In
  sign-off of channel-route-1 the worst setup path lost 2.1 ns on two long
  nets, one on a 1x buffer (217 fF) and one on a 2x NAND2 (272 fF).

::

    place: 120 capture flops fixed beside their SRAM pins, at most 23.1 um away
    0.245    44     5      u_decoder/dec_ce[2]$_DFF_PN0_/Q -> u_die_state/stored_change_elapsed[51]$_DFF_PN0_/D

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS / TNS (ns)
     - Hold slow / fast (ns)
   * - placed
     - +0.245 / 0
     -
   * - tree, placement parasitics
     - -0.305 / -2.36
     - -0.744 / -0.306
   * - tree repaired, global routes
     - -0.513 / -1.46
     - +0.076 / -0.154
   * - global route, repaired
     - -0.504 / -0.60
     - -0.066 / -0.118

The global-route stage stopped at its setup gate of -0.15 ns. The two paths
that miss are both 52-bit subtractions from the decoder's time in the die
state, mapped by abc as chains of 44 gates:

::

    -0.504   u_decoder/dec_ce[2]$_DFF_PN0_/Q -> u_die_state/stored_change_elapsed[51]$_DFF_PN0_/D
    -0.094   u_decoder/dec_time[1]$_DFF_PN0_/Q -> u_die_state/newer_elapsed[50]$_DFF_PN0_/D

Placement gave them 0.245 ns, and the longer routes after the tree took
0.75 ns more. Repair on global routes only sizes and swaps cells here, and
that does not shorten a chain of 44 gates. The flow's area script for abc
takes no delay target, so a synthesis at 5 ns in place of 6 ns gave the same
netlist and the same result. The die state now subtracts in 13-bit
carry-select blocks (channel-route-3).

Not run: detailed routing, ECO, final, GDS and sign-off on this placement.
The SRAM output loads were not measured, since the run ended before
extraction.
