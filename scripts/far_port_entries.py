#!/usr/bin/env python3
"""Writes the merge's port budgets for cells 4 to 7 of flush ports 0 to 2 into its sign-off configuration.

python3 scripts/far_port_entries.py signoff/grd_merge.toml

Those bits (144 to 287) come from the split stations, 300 um away, and the rest of each port from its join station,
so they take budgets of their own. Sign-off matches an entry's name as a plain name or with '*', so each bit gets an
entry, and an entry with a plain name takes the bit from the port's general entry. The entries go between the two
marker lines, which must stand before the general entries of the flush ports. The budgets are those of
constraints/grd_merge.func.sdc and, for the shift mode, constraints/grd_merge.shift.sdc, which this script reads
back, so that they cannot drift apart.
"""
import pathlib
import re
import sys

BEGIN = "# BEGIN far flush bits, written by scripts/far_port_entries.py; do not edit by hand"
END = "# END far flush bits"
SDC = pathlib.Path("constraints/grd_merge.func.sdc")
SHIFT_SDC = pathlib.Path("constraints/grd_merge.shift.sdc")


def fail(message):
    print(f"FAR_PORT_ENTRIES FAIL: {message}")
    sys.exit(1)


def budgets(sdc):
    text = sdc.read_text()
    loop = re.search(r"foreach \{port budget\} \{([\d ]+)\} \{\n(.*?)\n\}", text, re.S)
    if not loop:
        fail(f"{sdc} has no loop over the far flush bits")
    values = loop.group(1).split()
    body = loop.group(2)
    bits = re.search(r"for \{set bit (\d+)\} \{\$bit < (\d+)\}", body)
    hold = re.search(r"-min (\d+) \[get_ports \$far\]", body)
    if not bits or not hold or "-max $budget [get_ports $far]" not in body or len(values) % 2:
        fail(f"{sdc}: the loop over the far flush bits is not in the form this script reads")
    pairs = [(int(values[i]), int(values[i + 1])) for i in range(0, len(values), 2)]
    return pairs, range(int(bits.group(1)), int(bits.group(2))), int(hold.group(1))


def main():
    if len(sys.argv) != 2:
        fail("usage: far_port_entries.py CONFIG")
    config = pathlib.Path(sys.argv[1])
    lines = config.read_text().split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1 or lines.index(BEGIN) > lines.index(END):
        fail(f"{config} needs one '{BEGIN}' line and one '{END}' line after it")
    pairs, bits, hold = budgets(SDC)
    shift_pairs, shift_bits, shift_hold = budgets(SHIFT_SDC)
    if [port for port, _ in shift_pairs] != [port for port, _ in pairs] or shift_bits != bits:
        fail(f"{SHIFT_SDC} and {SDC} name different far flush bits")
    entries = []
    for port, budget in pairs:
        for bit in bits:
            entries += ["[[timing.port]]", f'name = "flush{port}_data[{bit}]"', 'modes = ["func"]',
                        f"input_ns = [{hold / 1000:g}, {budget / 1000:g}]", ""]
    for port, budget in shift_pairs:
        for bit in bits:
            entries += ["[[timing.port]]", f'name = "flush{port}_data[{bit}]"', 'modes = ["shift"]',
                        f"input_ns = [{shift_hold / 1000:g}, {budget / 1000:g}]", ""]
    start, end = lines.index(BEGIN), lines.index(END)
    lines[start + 1:end] = entries
    config.write_text("\n".join(lines))
    print(f"far_port_entries: {len(entries) // 5} entries in {config}")


main()
