import argparse
import re
import sys


def ports(netlist, top):
    """The port declarations of module top, in the netlist's order."""
    declarations = []
    inside = False
    with open(netlist) as source:
        for line in source:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"\s*(wire|endmodule|\w+\s+\w+\s*\()", line):
                break
    return declarations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", default="u_view")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    declarations = ports(args.netlist, args.top)
    if not declarations:
        sys.exit(f"views: no ports of {args.top} in {args.netlist}")
    names = [name for _, _, name in declarations]
    with open(args.out, "w") as out:
        out.write(f"module {args.top}_wrapper ({', '.join(names)});\n")
        for direction, width, name in declarations:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        out.write(f"  {args.top} {args.instance} (\n    {connections});\n")
        out.write("endmodule\n")
    print(f"views: {args.out}, {len(names)} ports")


if __name__ == "__main__":
    main()
