# ============================================================================
# copy_design.py  Design description of a patched source copy
# ============================================================================

import json
import sys


def relocate(path, folder):
    return f"{folder}/{path}"


def main():
    source, folder, target = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)

    # RTL, bench and model move with the copy; the specification stays
    design["files"] = [relocate(path, folder) for path in design["files"]]
    design["inc"] = [relocate(path, folder) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [relocate(path, folder) for path in bench["files"]]
    bench["inc"] = [relocate(path, folder) for path in bench["inc"]]
    bench["data"] = [relocate(path, folder) for path in bench["data"]]
    design["model"] = relocate(design["model"], folder)

    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
