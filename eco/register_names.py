# ============================================================================
# register_names.py  Synthesized names of registers built from spares
# ============================================================================

import csv
import re
import sys


def main():
    used_path, netlist_path, out_path = sys.argv[1:4]
    with open(netlist_path) as handle:
        netlist = handle.read()

    # Register instances of the synthesized netlist, escaped or plain
    instances = set(re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", netlist, re.MULTILINE))

    lines = []
    with open(used_path, newline="") as handle:
        for row in csv.DictReader(handle):
            if not row["function"].startswith("register "):
                continue
            register = row["role"]
            names = sorted(name for name in instances if name == register or name.startswith(register + "$"))
            if len(names) != 1:
                sys.exit(f"register_names: {register} of {row['spare']} matches {len(names)} instances "
                         f"of {netlist_path}")
            lines.append(f"{row['spare']} {names[0]}")

    if not lines:
        sys.exit(f"register_names: {used_path} lists no register")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"register_names: {len(lines)} registers named in {out_path}")


if __name__ == "__main__":
    main()
