First placement of both levels
==============================

Both levels were taken through synthesis, scan replacement and stitching, floorplan, global
placement (timing driven), electrical repair and detailed placement with ``make slice-place`` and
``make top-place`` at ``LANES`` = 2. Timing is read at the SS corner with ideal clocks, placement
parasitics, 5% OCV derates, the 10% derate on the typical-only SRAM views, 28 ps setup
uncertainty, and scan flops and clock gates in place.

cre_slice
---------

The die is 89.42 x 211.68 um (2.37 tall to 1 wide) from 3,847 um2 of cells and 5,969 um2 of macros
at 54% utilization. The four banks stand in
two columns against the west and east edges with their pins toward the centre, and the metadata
macro sits at the south of the centre channel. At two lanes synthesis takes 56 s, the floorplan
29 s and placement 143 s on four threads (``make BUILD=build/lead slice-place``).

::

    worst slack max 77.6
    tns max 0.0
    Design area 9920 um^2 54% utilization.

The worst paths in the functional mode run from an ``out_data`` port flop to ``scan_out[3]``,
the chain's last flop, through 100 um of wire to the north edge (+77.6 ps), and from the input
buffer's start pointer to the metadata command queue (+82.4 ps). The first placement of this
RTL, at four lanes, read -91.9 ps on the reset input; the slice's own timing estimate then led to
a tree priority encoder in the scrubber and prefix adders in the adder lanes, and a later
placement at four lanes read -24.6 ps and then +69.4 ps once the flow buffered the ports and the
scan enable by location.

cre_top
-------

The die is 400.03 x 286.20 um from four slices of 89.42 x 211.68 um with 8.04 um channels, a
south strip of 50.76 um and a north strip of 21.60 um. The strips hold 11,445 um2 of cells and
1,756 um2 of macros. The placer's own figure of 80% counts the four slices as cells; the strips
alone are about 38% full, because the height of the top macros in the south strip and the 1.4 to
1 outline set the die, not the cell area. Placement takes about 16 minutes on four threads.

::

    worst slack max -1059.1
    tns max -111663.4
    Design area 89892 um^2 80% utilization.

The worst paths all start at the read pointer of a beat FIFO and cross the die:

::

    -1059.1 to -884  g_link[3].u_ingress.read_pointer[0] -> in_data (slice input registers)
     -494            beat_data -> in_data
     -437            u_merge.g_buffer[3].u_buffer.read_pointer -> result_data

The pointer fans out to the 8:1 read multiplexer of 160 bits, and the selected word then travels
through the crossbar's 4:1 selection to a slice input register up to about 400 um away, in one
cycle; the merge has the same shape from the slices to the result links. The paths are mostly
repeaters along the wire, so repair cannot fix a path that is twice the period. An earlier
placement of the same RTL on a die of 406.08 x 290.52 um read -1039.6 ps with the merge's
``read_pointer -> result_data`` paths worst.

The fix belongs in the RTL: each beat FIFO gets a registered head word, so that the crossbar and
the merge select between flops, and the crossbar and the merge get one register stage for the
wire across the die, with the link turn and the credit counts moved one cycle. It is not done yet,
so the top's placed timing is open.
