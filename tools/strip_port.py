# =============================================================================
# strip_port.py : remove one output port from a flat netlist
# =============================================================================
"""Copy of a flat netlist in which one output port becomes an inner wire."""

import re
import sys


def strip(text: str, port: str) -> str:
    header = re.compile(r"(module\s+\S+\s*\()(.*?)(\);)", re.S)
    match = header.search(text)
    names = [name.strip() for name in match.group(2).split(",")]
    kept = ", ".join(name for name in names if name != port)
    text = text[: match.start(2)] + kept + text[match.end(2):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    return declaration.sub(r"\1wire\2" + port + ";", text, count=1)


def main() -> None:
    source, port, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, port))


if __name__ == "__main__":
    main()
