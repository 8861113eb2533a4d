#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

# release-1.0, power report of the workload run (runs/release-1.0.rst)
RELEASE_BLOCK_MW = 95.52
RELEASE_SRAM_MW = 54.30
# release 1.1 aim, 10% below release-1.0's 95.5 mW
TARGET_MW = 85.9

UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def fail(message):
    print(f"SRAMPOWER FAIL {message}")
    sys.exit(1)


def block(text, header):
    start = text.find(header)
    if start < 0:
        fail(f"no {header} in the Liberty file")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail(f"{header} is not closed")


def energies(pin_text, kind):
    found = []
    for table in re.finditer(kind + r"\s*\([^)]*\)\s*\{([^}]*)\}", pin_text):
        values = re.search(r'values\s*\(\s*"([^"]*)"', table.group(1))
        if not values:
            fail(f"a {kind} table without values")
        found += [float(value) for value in values.group(1).split(",")]
    return found


def unit(text, name, suffix):
    match = re.search(name + r'\s*:\s*"1([fpnum]?)' + suffix + '"', text)
    if not match:
        fail(f"no {name} in the Liberty file")
    return UNITS[match.group(1)]


parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("liberty")
parser.add_argument("limits")
arguments = parser.parse_args()

# duty of each SRAM from the bench
rows = []
period_ns = None
with open(arguments.log) as log:
    for line in log:
        run = re.match(r"SRAMDUTY run: (\d+) clk cycles at ([0-9.]+) ns", line)
        if run:
            period_ns = float(run.group(2))
        row = re.match(r"SRAMDUTY (\S+) \(([^)]*)\): run (\d+) cycles, ce (\d+) \([0-9.]+\), writes (\d+), reads (\d+), "
                       r"gated clock edges (\d+); span (\d+) cycles, ce (\d+)", line)
        if row:
            rows.append(row.groups())
if period_ns is None or len(rows) != 9:
    fail(f"{len(rows)} SRAM lines and {'no' if period_ns is None else 'a'} run line in {arguments.log}, 9 and one expected")

# clock pin energy and leakage from the kit's SRAM model
with open(arguments.liberty) as liberty:
    text = liberty.read()
capacitance = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*([fpnum]?)f\s*\)", text)
if not capacitance:
    fail("no capacitive_load_unit in the Liberty file")
volts = unit(text, "voltage_unit", "V")
energy_unit_pj = float(capacitance.group(1)) * UNITS[capacitance.group(2)] * volts * volts / 1e-12
leakage_unit_mw = unit(text, "leakage_power_unit", "W") / 1e-3
cell = block(text, "cell(fakeram7_64x256)")
clock_pin = block(cell, "pin(clk)")
rise = energies(clock_pin, "rise_power")
fall = energies(clock_pin, "fall_power")
if not rise or not fall:
    fail("the clock pin has no rise_power and fall_power tables")
if max(rise) != min(rise) or max(fall) != min(fall):
    fail("the clock pin energy depends on the slew, which this estimate does not know")
leakage = re.search(r"cell_leakage_power\s*:\s*([0-9.]+)", cell)
if not leakage:
    fail("no cell_leakage_power")
clock_energy_pj = (rise[0] + fall[0]) * energy_unit_pj
leakage_mw = float(leakage.group(1)) * leakage_unit_mw
clock_mw = clock_energy_pj / period_ns
other_pins = sorted(set(re.findall(r"(?:pin|bus)\((\w+)\)\s*\{(?:(?!pin\(|bus\().)*?internal_power", cell, re.S)) - {"clk"})

with open(arguments.limits, "rb") as limits:
    added_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {}).get("fakeram7_64x256", 0.0)

print(f"SRAMPOWER model {arguments.liberty}: clk {rise[0]:.3f} pJ rising and {fall[0]:.3f} pJ falling, "
      f"so {clock_energy_pj:.3f} pJ a pulse; leakage {leakage_mw:.4f} mW; internal power also on {', '.join(other_pins)}")
print(f"SRAMPOWER clock pin with every edge: {clock_mw:.4f} mW an SRAM at {period_ns:.3f} ns")
print(f"SRAMPOWER release-1.0: {RELEASE_SRAM_MW:.2f} mW for 9 SRAMs ({RELEASE_SRAM_MW / 9:.3f} mW each, of which "
      f"{added_mw:.2f} mW is added by [power] macro_mw in signoff/tmr.limits.toml), block {RELEASE_BLOCK_MW:.2f} mW")

each_mw = RELEASE_SRAM_MW / len(rows)
gated_total = 0.0
span_total = 0.0
for name, place, cycles, ce, writes, reads, edges, span, span_ce in rows:
    duty = int(ce) / int(cycles)
    span_duty = int(span_ce) / int(span)
    gated = each_mw - clock_mw * (1.0 - duty)
    gated_total += gated
    span_total += each_mw - clock_mw * (1.0 - span_duty)
    print(f"SRAMPOWER {name} ({place}): ce {duty:.4f} of the run, clock pin {clock_mw:.3f} -> {clock_mw * duty:.3f} mW, "
          f"SRAM {each_mw:.3f} -> {gated:.3f} mW")

saving = RELEASE_SRAM_MW - gated_total
block_mw = RELEASE_BLOCK_MW - saving
verdict = "met" if block_mw <= TARGET_MW else "missed"
print(f"SRAMPOWER SRAMs {RELEASE_SRAM_MW:.2f} -> {gated_total:.2f} mW, saving {saving:.2f} mW; "
      f"block {RELEASE_BLOCK_MW:.2f} -> {block_mw:.2f} mW ({100.0 * saving / RELEASE_BLOCK_MW:.1f}% less); "
      f"aim {TARGET_MW:.1f} mW {verdict} by {abs(TARGET_MW - block_mw):.2f} mW")
print(f"SRAMPOWER with the duty of the measured span instead of the whole run: SRAMs {span_total:.2f} mW, "
      f"block {RELEASE_BLOCK_MW - RELEASE_SRAM_MW + span_total:.2f} mW")
