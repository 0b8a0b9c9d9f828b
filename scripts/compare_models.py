#!/usr/bin/env python3
"""Compare the timing models of two revisions table by table.

Reads two Liberty models written by the views stage (for example the B0 and the B1 model of one
mode and corner) and prints, for the delay and constraint tables, how many there are, how many
differ in size, and the largest difference of any entry with the table where it lies. It makes no
judgement: the views check times each model against its own routed block. The integration notes
quote its output for B1 against B0.

    python3 scripts/compare_models.py build/b0/glb/views/glb_func_SS.lib build/b1/glb/views/glb_func_SS.lib
"""
import re
import sys

KINDS = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?"


def tables(path):
    """Map (pin, related pin, timing type, table kind, index) to the table's values."""
    found, count = {}, {}
    pin = related = kind_of_arc = kind = None
    text = None
    with open(path) as model:
        for line in model:
            if text is not None:
                text += line
                if ");" in line:
                    key = (pin, related, kind_of_arc, kind)
                    index = count.get(key, 0)
                    count[key] = index + 1
                    found[key + (index,)] = [float(x) for x in re.findall(NUMBER, text)]
                    text = None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.search(r'related_pin\s*:\s*"?([^";]+)', line)
            if match:
                related = match.group(1).strip()
                continue
            match = re.search(r'timing_type\s*:\s*"?([^";]+)', line)
            if match:
                kind_of_arc = match.group(1).strip()
                continue
            match = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|"
                             r"rise_transition|fall_transition)\b", line)
            if match:
                kind = match.group(1)
                continue
            if re.match(r"\s*values\s*\(", line) and kind in KINDS:
                text = line
                if ");" in line:
                    key = (pin, related, kind_of_arc, kind)
                    index = count.get(key, 0)
                    count[key] = index + 1
                    found[key + (index,)] = [float(x) for x in re.findall(NUMBER, text)]
                    text = None
    if text is not None:
        sys.exit(f"compare models: {path} ends inside a table")
    if not found:
        sys.exit(f"compare models: no delay or constraint table in {path}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_models.py BEFORE.lib AFTER.lib")
    before, after = tables(sys.argv[1]), tables(sys.argv[2])
    if before.keys() != after.keys():
        only = sorted(set(before) ^ set(after))[:5]
        sys.exit(f"compare models: the two models have different arcs, such as {only}")
    other_size, worst, where = 0, 0.0, None
    for key, values in before.items():
        if len(values) != len(after[key]):
            other_size += 1
            continue
        for old, new in zip(values, after[key]):
            if abs(old - new) > worst:
                worst, where = abs(old - new), key
    pin, related, arc, kind, index = where if where else ("-",) * 5
    print(f"compare models: {len(before)} tables, {other_size} of another size; largest difference "
          f"{worst:.2f} (model time unit) at {pin} from {related}, {arc} {kind} table {index}")


if __name__ == "__main__":
    main()
