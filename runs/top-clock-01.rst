top-clock-01: the top's clock tree read with the derates, and its buffers
==========================================================================

Commit ddff89f, whose layouts are those of 8971ed1, rebuilt from a clean build folder. Trials A and B
change only the top's tree settings, trial C only the bank's. Each ran to GDS, and ``make
check-clock-tree`` and ``make check-flat-timing`` (func mode) ran on the final results.

Cause
-----

Read with the mode's derates, as the timing check applies them, the flat insertion delay of the
released top was 633.0 ps at SS against 595, and the skew 97.2 ps (602.9 and 92.6 ps with the
derates removed, as the check used to read them). The latest sink was a register of the top, not of
a bank. The clock path of a bank register at SS shows where the time goes::

    0.0    22.9 ^ clk (in)
   59.3    91.0 ^ clkbuf_0_clk/Y (BUFx4_ASAP7_75t_L)
   43.8   147.0 ^ clkbuf_1_0__f_clk/Y (BUFx4_ASAP7_75t_L)
   34.1   181.4 ^ clkbuf_leaf_0_clk/Y (BUFx8_ASAP7_75t_L)
   45.6   231.9 ^ clkbuf_leaf_1_clk/Y (BUFx8_ASAP7_75t_L)
   33.4   280.9 ^ u_iso.g_bank[0].u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   29.8   310.8 ^ clock_skew_bank06887/Y (BUFx4_ASAP7_75t_L)
   ...    588.5 ^ u_bank0/u_inflight.line_addr[204]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

The root and the first trunk stage were BUFx4 cells, which took 103 ps between them, so the banks'
clock gates were reached 248 ps after the port. The bank's own tree adds 277 ps, and the tree
builder balanced the top's registers to that sum. The path to the
latest top register, ``u_steer.head_addr[39]``, ran through 12 buffers and arrived at 633.0 ps.

Trials
------

.. list-table::
   :header-rows: 1

   * - Build
     - Tree buffers
     - Insertion, SS (ps)
     - Skew, SS (ps)
     - Flat setup, func SS (ps)
     - Flat hold, func FF (ps)
   * - released
     - BUFx4, BUFx8, BUFx12 (LVT)
     - 633.0
     - 97.2
     - +3.3
     - +8.9
   * - A
     - root BUFx16f, BUFx8 to BUFx16f, SLVT
     - 500.8
     - 101.6
     - +31.1
     - +9.5
   * - B
     - root BUFx16f, BUFx8 to BUFx16f, LVT
     - 547.4
     - 92.2
     - +26.2
     - +6.8

In trial A the top's registers came 20 to 40 ps ahead of the banks (399.2 to 462.9 ps against
415.8 to 500.8 ps), since the tree builder balanced SLVT buffers against the banks' LVT tree, and
the skew missed its limit by 1.6 ps. Trial B kept both inside their limits and was taken. Trial C,
an SLVT tree in the bank, brought the bank's latency at the clock-tree stage from 301 to 224 ps, but
it would need the bank signed off again, and trial B alone met the targets, so it was not taken.

Result
------

The settings of trial B, on the RTL of the APB crossing's repair (commit 5588d75), gave 552.8 ps
of insertion delay and 76.6 ps of skew at SS (421.1 and 65.8 ps at TT, 347.8 and 60.6 ps at FF),
and flat setup of +40.1 ps in func at SS with hold +9.5 ps at FF (top-signoff-12).
