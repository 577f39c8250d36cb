import re
import sys


# A copy of a flat netlist without some output ports of its top module. They
# stay as wires, so whatever drives them is still there.
def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py IN.v OUT.v TOP PORT..")
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start or not ports:
        sys.exit("remove_ports: no module %s in %s, or no port named" % (top, source))
    header_end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("remove_ports: %s not ports of %s" % (" ".join(missing), top))
    kept = [name for name in names if name not in ports]
    header = text[start.start():start.end()] + ",\n    ".join(kept) + ");"
    body_end = text.index("endmodule", header_end)
    body = text[header_end + 2:body_end]
    for port in ports:
        # the declaration becomes a wire
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, flags=re.M)
        if count != 1:
            sys.exit("remove_ports: no single output declaration of %s" % port)
    with open(target, "w") as out:
        out.write(text[:start.start()] + header + body + text[body_end:])


if __name__ == "__main__":
    main()
