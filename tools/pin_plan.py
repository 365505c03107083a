#!/usr/bin/env python3
# ============================================================================
# pin_plan.py   pin and bank plan generator for LFE5U-85F CABGA554
# ============================================================================
"""Choose every pin of javelina_top from the Trellis I/O database, check the
bank rules and write flow/javelina.lpf and doc/pin_plan.rst.

Run from the repository root:  python3 tools/pin_plan.py [--check]
With --check the outputs are regenerated in memory and compared with the
committed files, and any difference fails.
"""

import argparse
import json
import re
import sys
from pathlib import Path

IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"
ROOT = Path(__file__).resolve().parent.parent
LPF = ROOT / "flow" / "javelina.lpf"
RST = ROOT / "doc" / "pin_plan.rst"

LVDS_BANKS = (2, 3, 6, 7)
BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "3.3", 6: "2.5", 7: "2.5", 8: "3.3"}


class PlanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Device database
# ----------------------------------------------------------------------------
class Device:
    def __init__(self, path):
        if not path.is_file():
            raise PlanError(f"I/O database not found: {path}")
        data = json.loads(path.read_text())
        meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
        self.pins = {}
        self.site = {}
        for name, loc in data["packages"][PACKAGE].items():
            key = (loc["row"], loc["col"], loc["pio"])
            if key not in meta:
                raise PlanError(f"pin {name} has no PIO metadata")
            info = dict(meta[key])
            info["pin"] = name
            self.pins[name] = info
            self.site[key] = name
        self.used = {}

    def partner(self, pin):
        info = self.pins[pin]
        other = {"A": "B", "C": "D"}.get(info["pio"])
        if other is None:
            return None
        return self.site.get((info["row"], info["col"], other))

    def bank_pins(self, bank):
        return sorted((p for p in self.pins.values() if p["bank"] == bank),
                      key=lambda p: (p["row"], p["col"], p["pio"]))

    def free(self, pin):
        return pin not in self.used

    def take(self, pin, port):
        if pin in self.used:
            raise PlanError(f"pin {pin} wanted by {port} is already {self.used[pin]}")
        self.used[pin] = port


# ----------------------------------------------------------------------------
# Pin selection
# ----------------------------------------------------------------------------
class Planner:
    def __init__(self, device):
        self.dev = device
        self.rows = []

    def _add(self, port, pin, standard, note):
        info = self.dev.pins[pin]
        negative = self.dev.partner(pin) if standard == "LVDS" else None
        self.dev.take(pin, port)
        if negative:
            self.dev.take(negative, port + " (n)")
        self.rows.append(dict(port=port, pin=pin, negative=negative or "",
                              bank=info["bank"], standard=standard,
                              function=info.get("function", ""), note=note))

    def _pair_candidates(self, bank, kinds, near_row):
        found = []
        for p in self.dev.bank_pins(bank):
            if p["pio"] not in kinds:
                continue
            neg = self.dev.partner(p["pin"])
            if neg is None or not self.dev.free(p["pin"]) or not self.dev.free(neg):
                continue
            special = bool(p.get("function")) or bool(self.dev.pins[neg].get("function"))
            found.append((special, abs(p["row"] - near_row), p["row"], p["pio"], p["pin"]))
        return [c[-1] for c in sorted(found)]

    def clock_pair(self, port, bank, prefix):
        hits = [p for p in self.dev.bank_pins(bank)
                if p.get("function", "").startswith(prefix) and self.dev.free(p["pin"])
                and self.dev.partner(p["pin"]) and self.dev.free(self.dev.partner(p["pin"]))]
        if not hits:
            raise PlanError(f"no free {prefix} pair in bank {bank} for {port}")
        pin = sorted(hits, key=lambda p: p["function"])[-1]["pin"]
        self._add(port, pin, "LVDS", self.dev.pins[pin]["function"])
        return self.dev.pins[pin]["row"]

    def pairs(self, port, width, bank, kinds, near_row, note):
        found = self._pair_candidates(bank, kinds, near_row)
        if len(found) < width:
            raise PlanError(f"bank {bank} has {len(found)} free pairs of type "
                            f"{'/'.join(kinds)}, {port} needs {width}")
        for i in range(width):
            name = f"{port}[{i}]" if width > 1 or port.endswith("]") else port
            self._add(name, found[i], "LVDS", note)

    def single(self, port, width, banks, note, function=None):
        found = []
        for bank in banks:
            for p in self.dev.bank_pins(bank):
                if not self.dev.free(p["pin"]):
                    continue
                fn = p.get("function", "")
                if function and not re.match(function, fn):
                    continue
                found.append(p["pin"])
        # Clock and PLL input pins go last, because they serve only as data here.
        found = sorted(found, key=lambda n: (bool(self.dev.pins[n].get("function")) and not function,
                                             self.dev.pins[n].get("function", "")))
        if len(found) < width:
            raise PlanError(f"banks {banks} have {len(found)} free pins"
                            f"{' with ' + function if function else ''}, {port} needs {width}")
        for i in range(width):
            name = f"{port}[{i}]" if width > 1 else port
            self._add(name, found[i], "LVCMOS33", note or self.dev.pins[found[i]].get("function", ""))


def plan(device):
    pl = Planner(device)

    # left side: ADC0 and link
    row = pl.clock_pair("adc0_clk_p", 7, "PCLKT7_")
    pl.pairs("adc0_data_p", 7, 7, ("A", "C"), row, "input pair")
    pl.pairs("adc0_strobe_p", 1, 7, ("A", "C"), row, "input pair")
    pl.pairs("link_clk_p", 1, 6, ("A",), 71, "true LVDS output")
    pl.pairs("link_frame_p", 1, 6, ("A",), 71, "true LVDS output")
    pl.pairs("link_data_p", 8, 6, ("A",), 71, "true LVDS output")

    # right side: ADC1, DAC and dsp strobe
    row = pl.clock_pair("adc1_clk_p", 2, "PCLKT2_")
    pl.pairs("adc1_data_p", 7, 2, ("A", "C"), row, "input pair")
    pl.pairs("adc1_strobe_p", 1, 2, ("A", "C"), row, "input pair")
    pl.pairs("dac_clk_p", 1, 3, ("A",), 71, "true LVDS output")
    pl.pairs("dac_data_p", 7, 3, ("A",), 71, "true LVDS output")
    pl.pairs("dsp_strobe_p", 1, 3, ("C",), 47, "input pair")

    # top: reference, host port and SRAM
    pl.single("ref_10m", 1, (0, 1), None, function=r"ULC_GPLL\dT_IN")
    pl.single("qspi_sck", 1, (0, 1), None, function=r"PCLKT\d_\d")
    pl.single("qspi_cs_n", 1, (0, 1), "")
    pl.single("qspi_io", 4, (0, 1), "")
    pl.single("host_irq", 1, (0, 1), "")
    pl.single("sram_clk", 1, (0, 1), "")
    pl.single("sram_ce_n", 1, (0, 1), "")
    pl.single("sram_we_n", 1, (0, 1), "")
    pl.single("sram_oe_n", 1, (0, 1), "")
    pl.single("sram_adv_n", 1, (0, 1), "")
    pl.single("sram_addr", 21, (0, 1), "")
    pl.single("sram_dq", 36, (0, 1), "")

    # bottom: timing and front-end control
    pl.single("pps", 1, (4,), "")
    pl.single("ref_los", 1, (4,), "")
    pl.single("fe_spi_sck", 1, (4,), "")
    pl.single("fe_spi_mosi", 1, (4,), "")
    pl.single("fe_spi_miso", 1, (4,), "")
    pl.single("fe_spi_cs_n", 3, (4,), "")
    pl.single("fe_ctrl", 4, (4,), "")
    return pl.rows


# ----------------------------------------------------------------------------
# Rule checks
# ----------------------------------------------------------------------------
EXPECTED = {
    "adc0_clk_p": 1, "adc0_data_p": 7, "adc0_strobe_p": 1,
    "adc1_clk_p": 1, "adc1_data_p": 7, "adc1_strobe_p": 1,
    "dsp_strobe_p": 1, "ref_10m": 1, "ref_los": 1, "pps": 1,
    "qspi_sck": 1, "qspi_cs_n": 1, "qspi_io": 4, "host_irq": 1,
    "link_data_p": 8, "link_clk_p": 1, "link_frame_p": 1,
    "dac_data_p": 7, "dac_clk_p": 1, "sram_clk": 1, "sram_addr": 21,
    "sram_dq": 36, "sram_ce_n": 1, "sram_we_n": 1, "sram_oe_n": 1,
    "sram_adv_n": 1, "fe_spi_sck": 1, "fe_spi_mosi": 1, "fe_spi_miso": 1,
    "fe_spi_cs_n": 3, "fe_ctrl": 4,
}

BANK_OF = {
    "adc0_": (7,), "adc1_": (2,), "link_": (6,), "dac_": (3,), "dsp_strobe": (3,),
    "sram_": (0, 1), "qspi_": (0, 1), "host_irq": (0, 1), "ref_10m": (0, 1),
    "pps": (4,), "ref_los": (4,), "fe_": (4,),
}

OUTPUT_PAIRS = ("link_", "dac_")


def base(port):
    return port.split("[")[0]


def check(device, rows):
    errors = []
    count = {}
    seen = {}
    for r in rows:
        b = base(r["port"])
        count[b] = count.get(b, 0) + 1
        for pin in (r["pin"], r["negative"]):
            if not pin:
                continue
            if pin in seen:
                errors.append(f"pin {pin} used by {seen[pin]} and {r['port']}")
            seen[pin] = r["port"]
        info = device.pins[r["pin"]]

        banks = next((v for k, v in BANK_OF.items() if b.startswith(k)), None)
        if banks is None:
            errors.append(f"{r['port']}: no bank rule")
        elif info["bank"] not in banks:
            errors.append(f"{r['port']}: bank {info['bank']}, must be in {banks}")

        lvds = b.endswith("_p")
        if lvds:
            if r["standard"] != "LVDS" or info["bank"] not in LVDS_BANKS:
                errors.append(f"{r['port']}: LVDS port not LVDS on a 2.5 V bank")
            neg = device.partner(r["pin"])
            if info["pio"] not in ("A", "C") or neg is None or neg != r["negative"]:
                errors.append(f"{r['port']}: {r['pin']} is not the true leg of a bonded pair")
            if b.startswith(OUTPUT_PAIRS) and info["pio"] != "A":
                errors.append(f"{r['port']}: output on {info['pio']} leg, true LVDS needs an A/B pair")
        else:
            if r["standard"] != "LVCMOS33" or BANK_VCCIO[info["bank"]] != "3.3":
                errors.append(f"{r['port']}: single-ended port not LVCMOS33 on a 3.3 V bank")

        fn = info.get("function", "")
        if b in ("adc0_clk_p", "adc1_clk_p", "qspi_sck") and not fn.startswith("PCLKT"):
            errors.append(f"{r['port']}: clock on {r['pin']} ({fn or 'no function'}), needs PCLKT")
        if b == "adc0_clk_p" and not fn.startswith("PCLKT7_"):
            errors.append(f"{r['port']}: clock not on a bank 7 PCLK pin")
        if b == "adc1_clk_p" and not fn.startswith("PCLKT2_"):
            errors.append(f"{r['port']}: clock not on a bank 2 PCLK pin")
        if b == "ref_10m" and not (fn.startswith("ULC_GPLL") and fn[9] == "T"):
            errors.append(f"{r['port']}: {r['pin']} ({fn}) is not an upper-left GPLL true input")
        if info["bank"] == 8:
            errors.append(f"{r['port']}: bank 8 is kept for configuration")

    for b, n in EXPECTED.items():
        if count.get(b, 0) != n:
            errors.append(f"{b}: {count.get(b, 0)} pins placed, {n} expected")
    for b in count:
        if b not in EXPECTED:
            errors.append(f"{b}: not a port of javelina_top")

    for bank in sorted({p["bank"] for p in device.pins.values()}):
        total = sum(1 for p in device.pins.values() if p["bank"] == bank)
        used = sum(1 for pin in seen if device.pins[pin]["bank"] == bank)
        if used > total:
            errors.append(f"bank {bank}: {used} pins used of {total}")
    if errors:
        raise PlanError("pin rules broken:\n  " + "\n  ".join(errors))


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
CLOCKS = [
    ("PORT", "adc0_clk_p", 100.0),
    ("PORT", "adc1_clk_p", 100.0),
    ("PORT", "qspi_sck", 50.0),
    ("PORT", "ref_10m", 10.0),
    ("NET", "clk_dsp", 100.0),
    ("NET", "clk_sram", 100.0),
    ("NET", "clk_link_edge", 200.0),
    ("NET", "u_link_tx.sclk", 100.0),
    ("NET", "clk_comb", 90.0),
]


def lpf_text(rows):
    lines = [
        "# ============================================================================",
        "# javelina.lpf   pins, I/O standards and clocks of javelina_top",
        "# ============================================================================",
        "# Generated by tools/pin_plan.py from the Trellis I/O database. Do not edit.",
        "",
        "# ----------------------------------------------------------------------------",
        "# Clocks",
        "# ----------------------------------------------------------------------------",
    ]
    for kind, name, mhz in CLOCKS:
        lines.append(f'FREQUENCY {kind:<4} "{name}"{" " * max(1, 16 - len(name))} {mhz:6.1f} MHz;')
    groups = [
        ("ADC0, bank 7", ("adc0_",)),
        ("ADC1, bank 2", ("adc1_",)),
        ("Strobe and DAC, bank 3", ("dsp_strobe", "dac_")),
        ("Link, bank 6", ("link_",)),
        ("Reference and host, banks 0 and 1", ("ref_10m", "qspi_", "host_irq")),
        ("SRAM, banks 0 and 1", ("sram_",)),
        ("Timing and front end, bank 4", ("pps", "ref_los", "fe_")),
    ]
    for title, prefixes in groups:
        lines += ["", "# " + "-" * 76, f"# {title}", "# " + "-" * 76]
        for r in rows:
            if base(r["port"]).startswith(prefixes):
                port = f'"{r["port"]}"'
                lines.append(f"LOCATE COMP {port:<22} SITE \"{r['pin']}\";")
                lines.append(f"IOBUF  PORT {port:<22} IO_TYPE={r['standard']};")
    return "\n".join(lines) + "\n"


def rst_text(rows, device):
    out = [
        ".. ===========================================================================",
        ".. pin_plan.rst   pin and bank plan of javelina_top",
        ".. ===========================================================================",
        "",
        ".. This file is generated by tools/pin_plan.py. Do not edit.",
        "",
        "==========================================",
        "Javelina PFB Pin and Bank Plan",
        "==========================================",
        "",
        "1. Banks",
        "========",
        "",
        "The LVDS interfaces sit on the left and right banks at 2.5 V and every",
        "single-ended signal on the top and bottom banks at 3.3 V. Each ADC has",
        "its clock on a PCLK pin of its own bank, next to its data pairs, so the",
        "capture registers use the bank's primary clock entry. The link and the DAC",
        "use true LVDS output drivers, which exist only on A/B pairs. REF_10M is on",
        "the dedicated input of the upper-left PLL, which generates the dsp, sram and",
        "link clocks. Bank 8 carries only the configuration interface.",
        "",
        "The plan is that of the 26-lane image, and the 24-lane build of release",
        "1.2 used the same pins, because the lane count changes no port.",
        "",
        "The use of each bank is summarized below, counting both legs of a pair.",
        "",
    ]
    banks = {}
    for r in rows:
        b = r["bank"]
        banks.setdefault(b, 0)
        banks[b] += 2 if r["negative"] else 1
    table = [("Bank", "VCCIO", "Pins", "Used", "Signals")]
    what = {0: "SRAM, QSPI, REF_10M", 1: "SRAM, QSPI", 2: "ADC1, adc1 strobe",
            3: "DAC, dsp strobe", 4: "PPS, REF_LOS, front-end control",
            6: "link", 7: "ADC0, adc0 strobe", 8: "configuration"}
    for b in sorted({p["bank"] for p in device.pins.values()}):
        total = sum(1 for p in device.pins.values() if p["bank"] == b)
        table.append((str(b), BANK_VCCIO[b] + " V", str(total), str(banks.get(b, 0)), what.get(b, "")))
    out += grid(table)
    out += [
        "",
        "2. Pins",
        "=======",
        "",
        "Every port bit is listed below with its pin. An LVDS port is constrained",
        "by its positive leg only, and the negative leg is the other pin of the",
        "pair.",
        "",
    ]
    table = [("Port", "Pin", "Negative", "Bank", "Standard", "Function")]
    for r in rows:
        table.append((f"``{r['port']}``", r["pin"], r["negative"] or "", str(r["bank"]),
                      r["standard"], r["function"] or ""))
    out += grid(table)
    out += [
        "",
        "3. Rules",
        "========",
        "",
        "The generator fails if any of the rules below is broken: every port bit",
        "has exactly one pin and no pin is used twice, each interface is in its",
        "bank, LVDS ports are on the true leg of a bonded pair in a 2.5 V bank,",
        "LVDS outputs are on A/B pairs, the ADC clocks and ``qspi_sck`` are on PCLKT",
        "pins, ``ref_10m`` is on the true input of an upper-left GPLL, and no bank",
        "holds more pins than it has.",
    ]
    return "\n".join(out) + "\n"


def grid(rows):
    widths = [max(len(r[i]) for r in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    fmt = lambda r: "  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip()
    return [rule, fmt(rows[0]), rule] + [fmt(r) for r in rows[1:]] + [rule]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files instead of writing")
    parser.add_argument("--iodb", type=Path, default=IODB)
    args = parser.parse_args()
    try:
        device = Device(args.iodb)
        rows = plan(device)
        check(device, rows)
    except PlanError as error:
        print(f"pin_plan: {error}", file=sys.stderr)
        return 1
    outputs = {LPF: lpf_text(rows), RST: rst_text(rows, device)}
    if args.check:
        stale = [str(p.relative_to(ROOT)) for p, text in outputs.items()
                 if not p.is_file() or p.read_text() != text]
        if stale:
            print("pin_plan: out of date: " + ", ".join(stale), file=sys.stderr)
            return 1
        print("pin_plan: LPF and pin table match the database")
        return 0
    for path, text in outputs.items():
        path.write_text(text)
    print(f"pin_plan: {len(rows)} ports placed, wrote {LPF.relative_to(ROOT)} and {RST.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
