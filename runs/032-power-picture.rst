032: Release 2.0's workload power, the starting picture
=======================================================

``make power-picture POWER_SIGNOFF=<run 030 build>/signoff`` read the
sign-off folders of run 030 (release 2.0 from a clean checkout of baa706d)
and wrote the tables in ``runs/032-power-tables.rst``. Nothing was laid out
or signed off again. The sign-off measured 27.52 mW in each partition and
132.75 mW in the chip on the testbench's workload at the typical corner, and
the tables break these figures down by group, by unit and by clock network
part, with the SRAMs' accesses counted in a simulation of the RTL.

Where the power goes
--------------------

.. code-block:: text

   group (mW)        partition    top
   total             27.517       132.751
   less macros       23.280        22.683
   clock              4.505         5.781
   sequential        12.339        14.423
   combinational      6.436         2.480
   macro              4.237       110.068
   leakage            0.005         0.003

Registers draw 12.3 of the partition's 23.3 mW outside the SRAMs. Each
register that is clocked costs about 35 fJ at its clock pin in every clocked
cycle, whatever its data does, and most of the datapath's registers toggle on
half of their clocked cycles, since the workload's samples are random. The
datapath units are already clocked only for valid slots (clock activity
0.48, against 0.48 of the workload's cycles carrying a sample), so the
registers' clocking can only fall where the design clocks more register bits
than a slot needs.

- The tap delay lines (301 registers, 1.68 mW) shift the magnitude and the
  phase vector through 5 and 8 stages, so every slot clocks each bit at every
  stage.
- The configuration decoder (2,592 registers with the input stage, 11.38 mW)
  does the same with 108 bits over 10 stages for every configuration beat,
  and with 128 bits over 7 stages for every read.
- The term multiply and rotation (1,036 registers, 9.78 mW, the largest unit)
  registers 8 rotation half-products of 23 bits and carries the offsets and
  the rounded piece through stages that only delay them.
- The output alignment's 260 registers are clocked in every cycle, also in
  the 52% of the workload's cycles that carry no output.

The clock network is 4.51 mW in the partition. Its root tree has 113
buffers, clocked in every cycle, for 112 registers, 72 gates and the two
SRAMs, and 48 of those registers are the spare flops, which serve only an
ECO and the scan chains. Behind the gates, 435 leaves drive 5.9 registers on
average, most of them with sg13g2_buf_8 and sg13g2_buf_4 for at most 8 clock
pins. The top's root tree has 165 buffers, and 30 of its root registers are
spares.

The SRAMs
---------

Each tap reads 0.541 times a cycle over the whole workload, and in every
cycle of the sustained window. A tap's address repeats from one read to the
next in 1.0 to 1.4% of its reads, since the samples are random. Every read in
a cycle without a valid sample is a readback (256 a tap), and there is no
other. The rough figure of 11.6 mW for two SRAMs read in every cycle is
therefore corrected to about 7.2 mW by the counted accesses (1.08 reads and
0.12 writes a cycle for both taps, at 37.82 pJ a read and 48.44 pJ a write),
against the sign-off's 4.24 mW. The sign-off's power tool takes the enables'
duties as independent, so its macro figure is lower than the count gives.

Decisions
---------

The fixes that the picture supports went into release 2.1's layouts (runs
033 and 034).

- Rings in place of shift lines: the decoder's request, header and readback
  lines and the partition's magnitude and phase lines become rings of one
  entry a stage, written once an item and read at the stage's tap, so an item
  clocks its bits once.
- The output alignment's registers are gated, loading only for a valid beat
  and the zero once after it.
- The term multiply and rotation is scheduled again with its pure delays at
  its narrowest point, so that it registers fewer bits a slot.
- The spare flops leave the root clock, behind one gate that opens in reset
  and in scan shift.
- The partition's clock tree drives its leaves with sg13g2_buf_2 and builds
  with sg13g2_buf_2 to sg13g2_buf_8 only.

Left out, with the reason:

- An SRAM read skipped where the address repeats: at most 1.4% of the reads,
  about 0.06 mW a partition, against the hazards of a held word.
- Operand isolation ahead of the multipliers: their inputs are registers that
  load only for a valid slot, except the read-data word, which a readback
  loads in 256 of the workload's 4,256 cycles.
- Fewer hold buffers: they draw 0.05 mW in the partition.
- Leakage: 5 uW.

What was not run: the picture reads the sign-off's own reports and adds no
measurement of its own apart from the SRAM access count, which comes from a
four-state simulation of release 1.3's RTL (release 2.0's) on the workload
case with a bound monitor.

The tables of this run and of run 034 were written again later by ``make
power-tables``, from the working build's sign-off folders of releases 2.0
and 2.1, so that they name those folders relative to the project's root.
The release 2.0 reports there equal run 030's (27.517 and 132.751 mW), and
every figure of both tables came out unchanged; only the header lines
differ.

The gap between the SRAM estimate and the sign-off's macro group lies in the
sign-off's power run. Its activity file gives the macro pins' duties on the
workload (release 2.1: ``A_MEN`` 0.6015, ``A_REN`` 0.5414, ``A_WEN`` 0.0602)
and its power run evaluates the Liberty's conditions on them as if the pins
were independent. A read edge (``A_MEN & !A_WEN & A_REN``) then counts
0.6015 x 0.9398 x 0.5414 = 0.306 a cycle, where the design enables the macro
for exactly its reads and writes and reads in 0.541 of the cycles. At the
Liberty's 37.82 pJ a read and 48.44 pJ a write, the independent reading
gives 3.80 mW for the two macros of a partition at 153.6 MHz, and the pins'
toggles and idle clock edges the rest of the 4.24 mW. The counted accesses
give 7.18 mW. The project's activity is right, so the item is listed as a
fault of the tool, and the counted estimate stands beside the sign-off
figure.

