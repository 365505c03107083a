#!/usr/bin/env python3
# ============================================================================
# check_lpf.py   every port pinned, typed and every clock constrained
# ============================================================================
import re
import sys
from pathlib import Path

PORT_ROW = re.compile(r"^``(\w+)``\s+(in|out|inout)\s+(\d+)\s")
LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;')
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"\s+(.*);')
FREQ_PORT = re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', re.I)
FREQ_NET = re.compile(r'^FREQUENCY\s+NET\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', re.I)

# Clock pins and the internal clocks of the clock plan, in MHz
PORT_CLOCKS = {"adc0_clk_p": 100.0, "adc1_clk_p": 100.0, "qspi_sck": 50.0, "ref_10m": 10.0}
NET_CLOCKS = sorted([100.0, 100.0, 100.0, 200.0, 90.0])


def expected_ports(interface):
    ports = {}
    for line in Path(interface).read_text().splitlines():
        match = PORT_ROW.match(line.strip())
        if match:
            name, _, width = match.groups()
            for bit in range(int(width)):
                ports[f"{name}[{bit}]" if int(width) > 1 else name] = name
    if not ports:
        raise SystemExit("check_lpf: no port table found in the interface document")
    return ports


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_lpf.py LPF INTERFACE_RST")
    lpf, interface = sys.argv[1], sys.argv[2]
    ports = expected_ports(interface)
    sites, types, port_freq, net_freq = {}, {}, {}, []
    failures = []

    for number, raw in enumerate(Path(lpf).read_text().splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line or line.upper().startswith(("BLOCK", "SYSCONFIG", "COMMERCIAL", "IOBUF ALLPORTS")):
            continue
        if match := LOCATE.match(line):
            port, site = match.groups()
            if port in sites:
                failures.append(f"line {number}: {port} located twice")
            sites[port] = site
        elif match := IOBUF.match(line):
            types[match.group(1)] = match.group(2)
        elif match := FREQ_PORT.match(line):
            port_freq[match.group(1)] = float(match.group(2))
        elif match := FREQ_NET.match(line):
            net_freq.append(float(match.group(2)))
        else:
            failures.append(f"line {number}: unparsed: {raw.strip()}")

    # Pins and standards
    for port, base in ports.items():
        if port not in sites:
            failures.append(f"{port} has no pin")
        standard = types.get(port, "")
        wanted = "IO_TYPE=LVDS" if base.endswith("_p") else "IO_TYPE=LVCMOS33"
        if wanted not in standard.replace(" ", ""):
            failures.append(f"{port} is not {wanted.split('=')[1]} ({standard or 'no IOBUF'})")
    for port in sites:
        if port not in ports:
            failures.append(f"{port} is located but is not a port")
    used = {}
    for port, site in sites.items():
        if site in used:
            failures.append(f"site {site} used by {used[site]} and {port}")
        used[site] = port

    # Clocks
    for port, mhz in PORT_CLOCKS.items():
        if port_freq.get(port) != mhz:
            failures.append(f"clock port {port} needs FREQUENCY {mhz} MHz, has {port_freq.get(port)}")
    if sorted(net_freq) != NET_CLOCKS:
        failures.append(f"internal clock constraints {sorted(net_freq)} differ from {NET_CLOCKS}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_lpf: {len(ports)} port bits, {len(sites)} located, {len(port_freq) + len(net_freq)} clocks, "
          f"{len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
