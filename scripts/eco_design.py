import argparse
import json
import sys

# Writes the design description of an ECO: the project's, with every source of the RTL, the bench and the model
# taken from the patched copy of the sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    moved = lambda path: f"{args.source}/{path}"
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
