import re
import sys


def drop_ports(text, top, names):
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if start is None:
        sys.exit(f"module {top} not found")
    end = text.index("endmodule", start.end())
    module = text[start.end():end]

    header_end = module.index(";")
    header = module[:header_end]
    body = module[header_end:]

    for name in names:
        header, count = re.subn(r"\s*,?\s*\b" + re.escape(name) + r"\b\s*(?=[,)])", "", header, count=1)
        if count != 1:
            sys.exit(f"port {name} is not in the header of {top}")
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"wire\1" + name + ";", body, count=1)
        if count != 1:
            sys.exit(f"output {name} is not declared in {top}")

    header = re.sub(r"\(\s*,", "(", header)
    return text[:start.end()] + header + body + text[end:]


def main():
    source, target, top, *names = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, names))


if __name__ == "__main__":
    main()
