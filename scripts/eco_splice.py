# Mallorca-DUC ECO wiring splice

import argparse
import re
import sys
import time

WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
WIRING_WORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PATH_WORDS = {"+", "TAPER", "SHAPE", "VIRTUAL"}
PATH_OPTIONS = {"TAPERRULE", "STYLE", "MASK"}
START = time.time()


class SpliceError(Exception):
    pass


def progress(message):
    print(f"[{time.time() - START:6.1f} s] eco_splice: {message}", flush=True)


# Lines of a DEF, the line span of each net and the text of each via
def read_def(path):
    lines = open(path, newline="").read().splitlines(keepends=True)
    nets = {}
    vias = {}
    section = None
    name = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("NETS ") or stripped.startswith("VIAS "):
                section = stripped.split()[0]
            continue
        if stripped == f"END {section}":
            section = None
            continue
        if stripped.startswith("- "):
            name = stripped.split()[1]
            begin = index
        if stripped.endswith(";"):
            if section == "NETS":
                if name in nets:
                    raise SpliceError(f"{path}: net {name} is given twice")
                nets[name] = (begin, index + 1)
            else:
                vias[name] = "".join(lines[begin:index + 1])
    return lines, nets, vias


# Header and wiring lines of a net
def split_statement(statement):
    for index, line in enumerate(statement):
        if line.lstrip().startswith(WIRING):
            wiring = statement[index:]
            for extra in wiring[1:]:
                if not extra.lstrip().startswith("NEW "):
                    raise SpliceError(f"unexpected text after the wiring: {extra.strip()}")
            return statement[:index], wiring
    return statement, []


def connections(header):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", "".join(header)))


# Path length in microns and via count of a net's wiring
def wire_length(wiring):
    tokens = " ".join(line.strip() for line in wiring).rstrip(";").replace("(", " ( ").replace(")", " ) ").split()
    length = 0
    via_count = 0
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in WIRING_WORDS or token == "NEW":
            previous = None
            index += 2
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "(":
            end = tokens.index(")", index)
            x, y = tokens[index + 1:index + 3]
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = end + 1
        elif token in PATH_OPTIONS:
            index += 2
        elif token == "VIRTUAL":
            previous = None
            index += 1
        elif token in PATH_WORDS:
            index += 1
        else:
            via_count += 1
            index += 1
    return length / 1000.0, via_count


def via_names(wiring):
    text = " ".join(line.strip() for line in wiring)
    names = set(re.findall(r"\)\s+([A-Za-z_][^\s(]*)", text))
    return names - PATH_WORDS - PATH_OPTIONS - {"RECT", "NEW"}


def splice(input_def, routed_def, changed, out):
    lines, nets, vias = read_def(input_def)
    progress(f"read {input_def}: {len(nets)} nets, {len(vias)} vias")
    routed_lines, routed_nets, routed_vias = read_def(routed_def)
    progress(f"read {routed_def}: {len(routed_nets)} nets")

    # Take each changed net's wiring from the routed DEF under its own header
    replacement = {}
    new_vias = {}
    print(f"{'net':40s} {'pins':>5s} {'dropped um':>11s} {'added um':>9s} {'vias':>5s}")
    for name in changed:
        if name not in nets:
            raise SpliceError(f"changed net {name} is not in {input_def}")
        if name not in routed_nets:
            raise SpliceError(f"changed net {name} is not in {routed_def}")
        header, old_wiring = split_statement(lines[slice(*nets[name])])
        routed_header, wiring = split_statement(routed_lines[slice(*routed_nets[name])])
        pins = connections(header)
        if pins != connections(routed_header):
            raise SpliceError(f"net {name} connects other pins in {routed_def}")
        if len(pins) > 1 and not wiring:
            raise SpliceError(f"net {name} has no wiring in {routed_def}")

        # Close the header where the net is left without wiring
        header = list(header)
        last = header[-1].rstrip()
        if last.endswith(";"):
            last = last[:-1].rstrip()
        header[-1] = last + "\n" if wiring else last + " ;\n"
        replacement[name] = header + wiring

        for via in via_names(wiring):
            if via in routed_vias:
                if via in vias and vias[via] != routed_vias[via]:
                    raise SpliceError(f"via {via} differs between {input_def} and {routed_def}")
                if via not in vias:
                    new_vias[via] = routed_vias[via]
        dropped, _ = wire_length(old_wiring)
        added, via_count = wire_length(wiring)
        print(f"{name:40s} {len(pins):5d} {dropped:11.2f} {added:9.2f} {via_count:5d}")

    # Write the input with the new wiring and any via that it needs
    spans = sorted((nets[name], name) for name in replacement)
    output = []
    position = 0
    for (begin, end), name in spans:
        output.extend(lines[position:begin])
        output.extend(replacement[name])
        position = end
    output.extend(lines[position:])
    if new_vias:
        if not any(line.startswith("VIAS ") for line in output):
            raise SpliceError(f"{input_def} has no VIAS section for the new vias")
        header_index = next(i for i, line in enumerate(output) if line.startswith("VIAS "))
        end_index = next(i for i, line in enumerate(output) if line.strip() == "END VIAS")
        count = int(output[header_index].split()[1]) + len(new_vias)
        output[header_index] = f"VIAS {count} ;\n"
        output[end_index:end_index] = list(new_vias.values())
        progress(f"added {len(new_vias)} via definitions: {' '.join(sorted(new_vias))}")
    with open(out, "w", newline="") as handle:
        handle.writelines(output)
    progress(f"wrote {out}")


# Lines outside the nets and the vias
def text_outside(lines, nets):
    skip = set()
    for begin, end in nets.values():
        skip.update(range(begin, end))
    kept = []
    in_vias = False
    for index, line in enumerate(lines):
        if line.startswith("VIAS "):
            in_vias = True
        if not in_vias and index not in skip:
            kept.append(line)
        if line.startswith("END VIAS"):
            in_vias = False
    return kept


# Fail where the output differs from the input outside the changed nets' wiring
def check(input_def, out, changed):
    lines, nets, vias = read_def(input_def)
    out_lines, out_nets, out_vias = read_def(out)
    progress(f"checking {out} against {input_def}")
    faults = []

    # Compare every net outside the list, text and order
    if list(nets) != list(out_nets):
        faults.append("the nets or their order differ")
    differing = [name for name in nets if name not in changed and name in out_nets
                 and lines[slice(*nets[name])] != out_lines[slice(*out_nets[name])]]
    for name in differing:
        faults.append(f"net {name} differs")
    for name in changed:
        if name in out_nets:
            before, _ = split_statement(lines[slice(*nets[name])])
            after, _ = split_statement(out_lines[slice(*out_nets[name])])
            if connections(before) != connections(after):
                faults.append(f"changed net {name} connects other pins")

    # Compare the vias, where the output may only add
    for name, text in vias.items():
        if out_vias.get(name) != text:
            faults.append(f"via {name} differs")

    # Compare every line outside the nets and vias
    if text_outside(lines, nets) != text_outside(out_lines, out_nets):
        faults.append("text outside the nets and vias differs")

    for fault in faults[:20]:
        print(f"eco_splice: {fault}")
    progress(f"{len(nets) - len(changed)} other nets compared, {len(differing)} differ, {len(faults)} faults")
    return not faults


def main():
    parser = argparse.ArgumentParser(description="Put the changed nets' new wiring into the netlist-edited DEF.")
    parser.add_argument("--edited", required=True, help="netlist-edited DEF, as given to the ECO route")
    parser.add_argument("--routed", help="DEF written by the ECO route")
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--out", required=True, help="final DEF")
    parser.add_argument("--check", action="store_true", help="only check an existing final DEF")
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.nets) if line.strip()]
    try:
        if not args.check:
            if not args.routed:
                raise SpliceError("--routed is needed unless --check is given")
            splice(args.edited, args.routed, changed, args.out)
        passed = check(args.edited, args.out, set(changed))
    except SpliceError as error:
        print(f"eco_splice: {error}")
        passed = False
    print("eco_splice: PASS" if passed else "eco_splice: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
