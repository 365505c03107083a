# Resource Run Record

## 1. Runs

The RTL of this record differs from release 1.2 (commit `1ea4581`) only in the
default of `L` in `javelina_top`, which every run below sets with `-G L=`. The
`L = 24` figures are therefore those of release 1.2, and the `L = 26` figures
those of the same RTL built for 26 lanes.

The per-unit figures come from a synthesis that keeps the hierarchy. Yosys
read the sources with `read_slang --keep-hierarchy` and ran `synth_ecp5` with
`-noflatten`, so each instance is mapped by itself and its cells can be
counted. `tools/unit_resources.py` sums the cells of each instance with those
of its submodules. The commands were, for `L` of 24 and 26,

    RTL=$(grep -v '^//' flow/rtl_files.f | tr '\n' ' ')
    CELLS=$(yosys-config --datdir)/ecp5/cells_bb.v
    yosys -q -l build/resources/L$L/yosys.log -p "read_slang -D SYNTHESIS --keep-hierarchy -v $CELLS \
        -G L=$L --top javelina_top $RTL; synth_ecp5 -nowidelut -noflatten -top javelina_top \
        -json build/resources/L$L/hier.json; tee -q -o build/resources/L$L/stat.txt stat -top javelina_top"
    python3 tools/unit_resources.py build/resources/L$L/hier.json --top javelina_top --depth 2

Each took about 4.8 minutes with other jobs loading the machine. The whole
design was also synthesized as it is packed, flattened, with `make synth L=24`
and `make synth L=26` (4.5 minutes at `L = 24`). LUTs count a carry cell
(`CCU2C`) as two. Without a flattened netlist no optimization crosses a unit
boundary, so the hierarchical totals lie above the packed ones, and the
out-of-context figures of the unit documents differ again.

## 2. Units

The units that the lane count reaches are listed below, per instance, with
LUTs, flip-flops, block RAMs and multipliers at each lane count.

| Unit (instance)                          | L = 24 (release 1.2)       | L = 26                     | Change            |
|------------------------------------------|----------------------------|----------------------------|-------------------|
| Crossbar, each band (`u_crossbar`)       | 1,247 / 1,516 / 1 / 0      | 1,258 / 1,523 / 1 / 0      | +11 LUTs, +7 FFs  |
| Farrow resampler, each band (`u_farrow`) | 1,927 / 3,366 / 4 / 8      | 1,927 / 3,366 / 4 / 8      | none              |
| Equalizer, each band (`u_equalizer`)     | 1,444 / 2,025 / 7 / 16     | 1,446 / 2,025 / 7 / 16     | +2 LUTs           |
| Requantizer, each band                   | 478 / 333 / 0 / 0          | 478 / 333 / 0 / 0          | none              |
| Lane path, band 0                        | 5,330 / 7,774 / 12 / 24    | 5,348 / 7,781 / 12 / 24    | +18 LUTs, +7 FFs  |
| Lane path, band 1                        | 5,338 / 7,774 / 12 / 24    | 5,353 / 7,781 / 12 / 24    | +15 LUTs, +7 FFs  |
| Coefficient distributor                  | 1,989 / 1,639 / 0 / 0      | 2,023 / 1,651 / 0 / 0      | +34 LUTs, +12 FFs |
| Comb tap                                 | 820 / 741 / 0 / 0          | 831 / 741 / 0 / 0          | +11 LUTs          |
| Update loop, whole                       | 15,453 / 11,092 / 17 / 14  | 15,481 / 11,104 / 17 / 14  | +28 LUTs, +12 FFs |
| Link framer                              | 1,025 / 858 / 1 / 0        | 1,025 / 858 / 1 / 0        | none              |
| Capture ring                             | 780 / 574 / 0 / 0          | 770 / 574 / 0 / 0          | -10 LUTs          |
| Whole design, hierarchical               | 40,297 / 41,229 / 70 / 126 | 40,348 / 41,255 / 70 / 126 | +51 LUTs, +26 FFs |
| Whole design, flattened (`make synth`)   | 39,188 / 40,549 / 70 / 126 | 39,469 / 40,591 / 70 / 126 | +281 LUTs, +42 FFs |

Each entry is LUTs / flip-flops / `DP16KD` / `MULT18X18D`. The Farrow banks
use 40 `TRELLIS_DPR16X4` per band and the framer 10 at both lane counts. The
flattened netlists hold 28,314 `LUT4` and 5,437 `CCU2C` at `L = 24` and
28,439 and 5,515 at `L = 26`, with 365 `TRELLIS_DPR16X4` in each.

## 3. Why the Growth Is Small

Every lane-multiplexed unit runs 32 slots per frame, and its tables, banks,
history RAMs and multipliers are sized by the slot count, not by `L`. Going
from 24 to 26 lanes changes only the constants that mark a slot as a lane
(`32'(read_slot) < L` and the `LANES` mask in the crossbar, `IN_RANGE` in the
distributor, the word positions of the framer), so no block RAM or
multiplier is added and the logic changes by tens of LUTs. The requirements
expect the crossbar, resampler and equalizer to grow by under a tenth; the
measured growth is 0.9%, 0% and 0.1%. The flattened design grows by 0.7% in
LUTs and 0.1% in flip-flops.

The size of a unit therefore does not explain why the 26-lane build missed
timing on the release RTL (README known issue 4). That miss came from the
placement of the same logic, with the framer's single reset copy and the
equalizer adders on the failing paths.

## 4. Checks and Gaps

`tools/unit_resources.py` stops on a cell type that it does not know and on
a top that holds no LUT or flip-flop. Both stops were seen on its first runs:
the tristate and check cells of the netlist were unknown until they were
listed as cells without logic, and the cell library's blackbox modules were
first counted as empty submodules, which left the top without LUTs. The
hierarchical synthesis was not placed, and `read_slang --keep-hierarchy` is
marked experimental in its help. The counts were not compared with a
placed design.

## 5. Release 2.0 RTL

The closure at 26 lanes (Javelina PFB Floorplan, section 4) added register
stages and reset copies. The same hierarchical synthesis was run on commit
`421dd47` at `L = 26`, and `make synth` on the same commit for the flattened
figures. The units that changed are listed below against the 26-lane build
of the release 1.2 RTL of section 2, as LUTs / flip-flops / `DP16KD` /
`MULT18X18D`.

| Unit (instance)                          | Release 1.2 RTL, L = 26    | Release 2.0, L = 26        | Change              |
|------------------------------------------|----------------------------|----------------------------|---------------------|
| Crossbar, each band                      | 1,258 / 1,523 / 1 / 0      | 1,251 / 1,523 / 1 / 0      | -7 LUTs             |
| Farrow resampler, each band              | 1,927 / 3,366 / 4 / 8      | 1,954 / 3,366 / 4 / 8      | +27 LUTs            |
| Equalizer, each band                     | 1,446 / 2,025 / 7 / 16     | 1,160 / 3,105 / 7 / 16     | -286 LUTs, +1,080 FFs |
| Requantizer, each band                   | 478 / 333 / 0 / 0          | 482 / 412 / 0 / 0          | +4 LUTs, +79 FFs    |
| Coefficient distributor                  | 2,023 / 1,651 / 0 / 0      | 2,030 / 1,651 / 0 / 0      | +7 LUTs             |
| Update loop, whole                       | 15,481 / 11,104 / 17 / 14  | 15,475 / 11,106 / 17 / 14  | -6 LUTs, +2 FFs     |
| Link framer                              | 1,025 / 858 / 1 / 0        | 1,041 / 909 / 1 / 0        | +16 LUTs, +51 FFs   |
| Whole design, hierarchical               | 40,348 / 41,255 / 70 / 126 | 39,901 / 43,662 / 70 / 126 | -447 LUTs, +2,407 FFs |
| Whole design, flattened (`make synth`)   | 39,469 / 40,591 / 70 / 126 | 39,104 / 42,912 / 70 / 126 | -365 LUTs, +2,321 FFs |

The equalizer's tap sums replace the compressor rows of its former adder
tree, which saves LUTs, and its two product registers, tap sums and
look-ahead copies add the flip-flops. The flattened release netlist holds
27,310 `LUT4`, 5,897 `CCU2C` and 365 `TRELLIS_DPR16X4`.
