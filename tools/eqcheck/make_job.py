#!/usr/bin/env python3
# eqcheck job of a netlist against the reference of the RTL
import argparse
import os
import re
import shutil
import sys

# Findings under which an x of the RTL may take any value
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def strip_ports(text, ports):
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]
    for port in ports:
        name = re.escape(port)
        header, listed = re.subn(r"(\(\s*)%s\s*,\s*|,\s*%s\b" % (name, name),
                                 lambda found: found.group(1) or "", header)
        body, declared = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;" % name,
                                 r"\1wire\2 %s;" % port, body, flags=re.M)
        if listed != 1 or declared != 1:
            sys.exit("make_job: the netlist has no output port %s to take off" % port)
    return header + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--ref", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--budget", type=int, default=1800)
    args = parser.parse_args()

    # eqcheck refuses a path through a link
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(inputs)

    shutil.copy(args.ref, os.path.join(inputs, "ref.v"))
    shutil.copy(args.ref + ".boxes", os.path.join(inputs, "ref.v.boxes"))
    with open(args.netlist) as source:
        netlist = source.read()
    if "module tru" not in netlist:
        sys.exit("make_job: %s holds no module tru" % args.netlist)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(strip_ports(netlist, args.remove_port))

    hints = []
    for number, folder in enumerate(args.hints):
        name = "hints%d" % number
        shutil.copytree(folder, os.path.join(inputs, name))
        hints.append("in/" + name)

    kinds = set()
    with open(args.findings) as findings:
        for line in findings:
            if line.strip():
                kinds.add(line.split()[0])
    golden_x = "dont_care" if kinds & DONT_CARE_KINDS else "free"

    libs = [os.path.realpath(lib) for lib in args.lib]
    for lib in libs:
        if not os.path.isfile(lib):
            sys.exit("make_job: %s is missing" % lib)

    template = os.path.join(os.path.dirname(os.path.abspath(__file__)), "job.yaml.in")
    with open(template) as source:
        job = source.read()
    quoted = lambda names: "[" + ", ".join("'%s'" % name for name in names) + "]"
    job = job.replace("@LIBERTY@", quoted(libs))
    job = job.replace("@GOLDEN_X@", golden_x)
    job = job.replace("@HINTS@", quoted(hints))
    job = job.replace("@BUDGET@", str(args.budget))
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write(job)
    print("make_job: %s/job.yaml, golden_x %s, %d hint folders" % (work, golden_x, len(hints)))


if __name__ == "__main__":
    main()
