.. ===========================================================================
.. integration.rst   Notes for integrating Visby-SFR in the switch
.. ===========================================================================

==================================
Visby-SFR integration notes
==================================

1. Connection
=============

Visby-SFR is delivered as the hardened top ``sfr_top`` with four placed
copies of the hardened partition ``sfr_pipe`` inside it. The chip connects
the four descriptor buses, the export bus, the register port, two clocks,
two resets and the scan ports. Pin sides follow the switch floorplan, which
is given below.

==============================  ==================================================
Pins                            Side
==============================  ==================================================
``descN_*`` (N = 0 to 3)        north, in pipe order from west to east, each group
                                above its partition
``exp_*``                       east
``csr_*``                       west, at the south end
``clk``, ``reg_clk``,           southwest corner, where the chip's clock spine
``rst_n``, ``reg_rst_n``        ends
``scan_*``, ``test_mode``       south, west half
==============================  ==================================================

Signals route on M1 to M7 inside the block. M8 and M9 carry the supply
straps, and the chip's bumps feed them from above.

2. Clocks and resets
====================

``clk`` runs at up to 850 MHz and ``reg_clk`` at up to 100 MHz, with no
phase relation between them. Each reset is active low and may be asserted
and released at any time, because the block synchronizes both edges. A reset
must stay low for at least four cycles of its own clock while that clock
runs. The two resets are independent (design specification, section 5).

3. Start-up
===========

After both resets, the host programs the partitions and then enables them.
The usual sequence is given below.

#. Wait until ``STATUS`` bit 1 (heap initialising) reads 0.
#. Write ``EPOCH_LENGTH``.
#. For each pipe, write ``HASH_SEED[r]``, the ``KEY_PROFILE`` entries in use
   and ``GEN_SEED_LO`` and ``GEN_SEED_HI``. These take effect at the next
   epoch change, so the first epoch uses the reset values.
#. Write ``CONTROL.ADMIT`` = 1 in each partition.

Each epoch then ends with an export of up to 256 records. The receiver of the
export bus may apply back-pressure for any time. The next epoch starts only
after the last record has been taken.

4. Timing at the ports
======================

The port budgets below count from the mean arrival of the clock at the
block's registers, which is how the block's constraints state them.

==============================  ==================================================
Ports                           Budget
==============================  ==================================================
``descN_valid``, ``descN_data`` arrive at most 530 ps after the clock
``descN_ready``                 leaves the block at most 530 ps before the next edge
``exp_*``                       470 ps each way
``csr_*``                       5.0 ns each way, on ``reg_clk``
``scan_in``, ``scan_out``       4.0 ns each way, in scan shift at 100 MHz
==============================  ==================================================

The block is closed with a ``BUFx4_ASAP7_75t_R`` driving each input and a
4 fF load on each output.

5. Power
========

The block's static IR drop is budgeted at 2% of the supply in the top and 1%
in each partition, so 3% in all, fed from bumps of each rail 50 um apart on
the M9 straps.

6. Scan
=======

``scan_en``, ``test_mode`` and the ``scan_in`` inputs are held at 0 in
functional operation. In scan
shift both are held at 1 and both clocks run at 100 MHz. Chains 0 to 7 are on
``clk`` and pass through the four partitions and the top's own flip-flops.
Chain 8 holds the register-clock flip-flops only. Chains never cross a clock
domain.
