# ============================================================================
# window_end.py   cycle model of the window-end schedule
# ============================================================================

import argparse
import json
import math
import sys
from dataclasses import asdict, dataclass, replace

FRAME_NS = 320.0
DSP_MHZ = 100.0
PERIODS = range(8, 14)

# fixed latencies of the present engine
MARKER_FRAMES = 2
DONE_CYCLES = 12
MATCH_CYCLES = 10
BACK_CYCLES = 9
CROSS_DSP_CYCLES = 5
FIFO_SYNC_DSP_CYCLES = 4

OUTER_POINTS = 28
CORDIC_STEPS = 20
CORDIC_BATCH_CYCLES = 2 * CORDIC_STEPS + 4
CORDIC_TAG_BITS = 12
XY_BITS = 35
Z_BITS = 22

# one engine_cordic, synth_ecp5 -nowidelut alone: 1,035 LUT4, 162 CCU2C, 456 FFs
ITERATIVE_LUTS = 1035 + 2 * 162
ITERATIVE_FFS = 456

STEPS = (
    ("fft", "processors"),
    ("tone phases", "cordic"),
    ("fit", "lane"),
    ("tap solve", "processors"),
    ("realized phases", "cordic"),
    ("shape and state", "lane"),
    ("writes", "output"),
)
RESOURCES = ("processors", "cordic", "lane", "output")


# ----------------------------------------------------------------------------
# CORDIC options
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Cordic:
    name: str
    kind: str
    count: int

    def occupancy(self, phases):
        """Cycles the unit is held for a batch of phases, and the latency after that."""
        if self.kind == "iterative":
            return math.ceil(phases / (2 * self.count)) * CORDIC_BATCH_CYCLES, 0
        return math.ceil(phases / self.count), CORDIC_STEPS + 2

    def cost(self):
        """LUTs (a CCU2C counted as two) and flip-flops of the option."""
        if self.kind == "iterative":
            return self.count * ITERATIVE_LUTS, self.count * ITERATIVE_FFS
        # Iteration 19 adds alpha = 0 and iteration 18 needs only its z adder,
        # so x and y are built for 18 stages and z for 19, plus the half turn.
        adder_bits = 2 * XY_BITS * (CORDIC_STEPS - 2) + Z_BITS * (CORDIC_STEPS - 1) + 2 * XY_BITS
        luts = 2 * adder_bits
        ffs = adder_bits + CORDIC_TAG_BITS * (CORDIC_STEPS + 1)
        return self.count * luts, self.count * ffs


CORDICS = {
    "iterative2": Cordic("iterative2", "iterative", 2),
    "iterative4": Cordic("iterative4", "iterative", 4),
    "pipelined1": Cordic("pipelined1", "pipelined", 1),
    "pipelined2": Cordic("pipelined2", "pipelined", 2),
}
TODAY = "iterative2"


# ----------------------------------------------------------------------------
# design point
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Design:
    lanes: int = 26
    bands: int = 2
    tones: int = 32
    taps: int = 12
    cordic: str = TODAY
    comb_mhz: float = 90.0
    P: int = 12
    in_flight: int = 3
    processor_multipliers: int = 8
    lane_multipliers: int = 2
    solve_products: int = 0
    margin: float = 0.10

    def check(self):
        if not 1 <= self.lanes <= 32 or self.bands not in (1, 2):
            raise ValueError("lanes %d, bands %d outside 1 to 32 and 1 to 2" % (self.lanes, self.bands))
        points = 2 * self.tones
        if self.tones < 2 or points & (points - 1):
            raise ValueError("%d tones give a %d-point FFT, which is not a power of two" % (self.tones, points))
        if self.P not in PERIODS:
            raise ValueError("P = %d outside the comb period register's 8 to 13" % self.P)
        if (1 << (self.P - 1)) % self.tones:
            raise ValueError("%d tones do not divide a bin spacing at P = %d" % (self.tones, self.P))
        if self.taps < 1 or self.in_flight < 1 or self.processor_multipliers < 1 or self.lane_multipliers < 1:
            raise ValueError("taps, lanes in flight and multipliers must be positive")
        if self.cordic not in CORDICS:
            raise ValueError("unknown CORDIC %r, one of %s" % (self.cordic, ", ".join(sorted(CORDICS))))
        if not self.comb_mhz > 0 or self.solve_products < 0 or not 0 <= self.margin < 1:
            raise ValueError("clock %r MHz, solve products %r or margin %r out of range"
                             % (self.comb_mhz, self.solve_products, self.margin))
        if self.subset_lanes + 1 > self.cycles_per_frame:
            raise ValueError("%d subset samples and the end marker do not fit the %.1f comb cycles of a frame"
                             % (self.subset_lanes, self.cycles_per_frame))
        return self

    @property
    def subset_lanes(self):
        return math.ceil(self.bands * self.lanes / 3)

    @property
    def cycles_per_frame(self):
        return FRAME_NS * self.comb_mhz / 1000.0

    @property
    def fit_points(self):
        return self.tones + OUTER_POINTS

    def products(self):
        points = 2 * self.tones
        fft = 4 * (points // 2) * int(math.log2(points))
        solve = self.solve_products or 4 * self.taps * (self.fit_points + self.tones) + 12 * self.fit_points
        return fft, solve

    def step_cycles(self):
        """(hold, latency) of each step of one lane, in comb cycles."""
        fft, solve = self.products()
        phases = CORDICS[self.cordic].occupancy(self.tones)
        return {
            "fft": (math.ceil(fft / self.processor_multipliers), 0),
            "tone phases": phases,
            "fit": (math.ceil(4 * self.tones / self.lane_multipliers) + 3, 0),
            "tap solve": (math.ceil(solve / self.processor_multipliers), 0),
            "realized phases": phases,
            "shape and state": (self.tones + 4, 0),
            "writes": (self.taps + 1, 0),
        }


# ----------------------------------------------------------------------------
# schedule
# ----------------------------------------------------------------------------

def schedule(design):
    """Start, release and ready cycle of every step of every lane, counted from the first read."""
    design.check()
    cycles = design.step_cycles()
    lanes = design.subset_lanes
    start = [[None] * len(STEPS) for _ in range(lanes)]
    ready = [[None] * len(STEPS) for _ in range(lanes)]
    free = dict.fromkeys(RESOURCES, 0)
    records = []
    admitted = 0
    t = 0
    while any(r[-1] is None for r in ready):
        finished = sum(1 for r in ready[:admitted] if r[-1] is not None and r[-1] <= t)
        for resource in RESOURCES:
            if free[resource] > t:
                continue
            candidates = []
            for lane in range(lanes):
                for index, (name, owner) in enumerate(STEPS):
                    if owner != resource or start[lane][index] is not None:
                        continue
                    if index == 0:
                        if lane != admitted or admitted - finished >= design.in_flight:
                            continue
                    elif ready[lane][index - 1] is None or ready[lane][index - 1] > t:
                        continue
                    candidates.append((lane, -index))
            if not candidates:
                continue
            lane, negative = min(candidates)
            index = -negative
            hold, latency = cycles[STEPS[index][0]]
            start[lane][index] = t
            ready[lane][index] = t + hold + latency
            free[resource] = t + hold
            if index == 0:
                admitted += 1
            records.append({"lane": lane, "step": STEPS[index][0], "resource": resource,
                            "start": t, "release": t + hold, "ready": t + hold + latency})
        events = [v for v in free.values() if v > t]
        events += [v for row in ready for v in row if v is not None and v > t]
        if not events:
            raise RuntimeError("schedule stalled at cycle %d with lanes unfinished" % t)
        t = min(events)
    return records


def evaluate(design):
    design.check()
    records = schedule(design)
    lanes_end = max(r["ready"] for r in records)
    dsp_to_comb = design.comb_mhz / DSP_MHZ
    before = math.ceil(MARKER_FRAMES * design.cycles_per_frame) + DONE_CYCLES + MATCH_CYCLES
    after = BACK_CYCLES + math.ceil(CROSS_DSP_CYCLES * dsp_to_comb)
    total = before + lanes_end + after
    budget = (1 << (design.P - 2)) * design.cycles_per_frame
    busy = {resource: sum(r["release"] - r["start"] for r in records if r["resource"] == resource)
            for resource in RESOURCES}
    fft, solve = design.products()
    entries = design.subset_lanes * (design.taps + 1) + 3
    luts, ffs = CORDICS[design.cordic].cost()
    return {
        "design": asdict(design),
        "subset_lanes": design.subset_lanes,
        "fft_products": fft,
        "solve_products": solve,
        "step_cycles": {name: list(v) for name, v in design.step_cycles().items()},
        "before_lanes": before,
        "lanes": lanes_end,
        "after_lanes": after,
        "total": total,
        "budget": round(budget, 1),
        "used": round(total / budget, 4),
        "holds": total <= (1.0 - design.margin) * budget,
        "busy": busy,
        "cordic_luts": luts,
        "cordic_ffs": ffs,
        "coefficient_entries": entries,
        "distributor_share": round(entries / ((1 << design.P) * FRAME_NS * DSP_MHZ / 1000.0), 6),
        "coefficient_level": math.ceil(FIFO_SYNC_DSP_CYCLES * dsp_to_comb) + 1,
        "correlator_use": round((design.subset_lanes + 1) / design.cycles_per_frame, 4),
        "records": records,
    }


def shortest_period(design):
    """Smallest P at which the design holds its budget, or None."""
    for P in PERIODS:
        candidate = replace(design, P=P)
        try:
            candidate.check()
        except ValueError:
            continue
        if evaluate(candidate)["holds"]:
            return P
    return None


# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------

def step_table(result, lanes=(0, 1, 2)):
    last = result["subset_lanes"] - 1
    rows = [r for r in result["records"] if r["lane"] in lanes or r["lane"] == last]
    lines = ["%-5s %-16s %-11s %7s %7s %7s" % ("lane", "step", "resource", "start", "release", "ready")]
    for r in sorted(rows, key=lambda r: (r["lane"], r["start"])):
        lines.append("%-5d %-16s %-11s %7d %7d %7d"
                     % (r["lane"], r["step"], r["resource"], r["start"], r["release"], r["ready"]))
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="window-end schedule of the update engine in comb cycles")
    parser.add_argument("--clock", type=float, action="append", help="comb clock in MHz (90 and 80 if none)")
    parser.add_argument("--period", type=int, action="append", help="comb period P (11 and 12 if none)")
    parser.add_argument("--cordic", action="append", choices=sorted(CORDICS), help="CORDIC option (all if none)")
    parser.add_argument("--in-flight", type=int, action="append", help="lanes in flight, 1 is serial (1 and 3)")
    parser.add_argument("--lanes", type=int, default=26)
    parser.add_argument("--tones", type=int, default=32)
    parser.add_argument("--taps", type=int, default=12)
    parser.add_argument("--solve-products", type=int, default=0, help="products of one lane's tap solve")
    parser.add_argument("--margin", type=float, default=0.10, help="share of the budget kept free")
    parser.add_argument("--steps", action="store_true", help="print the steps of the first rows' lanes")
    parser.add_argument("--json", help="file for every result with its steps")
    args = parser.parse_args(argv)

    rows = []
    for in_flight in args.in_flight or [1, 3]:
        for cordic in args.cordic or sorted(CORDICS):
            for clock in args.clock or [90.0, 80.0]:
                for period in args.period or [11, 12]:
                    design = Design(lanes=args.lanes, tones=args.tones, taps=args.taps, cordic=cordic,
                                    comb_mhz=clock, P=period, in_flight=in_flight,
                                    solve_products=args.solve_products, margin=args.margin)
                    try:
                        rows.append(evaluate(design))
                    except ValueError as error:
                        parser.error(str(error))

    print("%-9s %-11s %6s %2s %7s %8s %6s %-5s %6s %6s  %s"
          % ("in flight", "cordic", "MHz", "P", "cycles", "budget", "used", "holds", "LUTs", "FFs", "shortest P"))
    for r in rows:
        d = r["design"]
        shortest = shortest_period(Design(**d))
        print("%-9d %-11s %6.2f %2d %7d %8.1f %5.1f%% %-5s %6d %6d  %s"
              % (d["in_flight"], d["cordic"], d["comb_mhz"], d["P"], r["total"], r["budget"], 100 * r["used"],
                 "yes" if r["holds"] else "no", r["cordic_luts"], r["cordic_ffs"], shortest or "none"))
    first = rows[0]
    print("first row: subset %d lanes, FFT %d and solve %d products per lane, %d coefficient entries per window, "
          "%.4f%% of the distributor port, coefficient FIFO level at most %d, rotation processor %.1f%% busy"
          % (first["subset_lanes"], first["fft_products"], first["solve_products"], first["coefficient_entries"],
             100 * first["distributor_share"], first["coefficient_level"], 100 * first["correlator_use"]))
    if args.steps:
        print(step_table(first))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"command": "python3 -m model.window_end " + " ".join(sys.argv[1:] if argv is None else argv),
                       "results": rows}, handle, indent=1)
            handle.write("\n")
    return 0 if all(r["holds"] for r in rows) else 1


if __name__ == "__main__":
    sys.exit(main())
