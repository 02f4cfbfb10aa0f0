#!/usr/bin/env python3
import re
import sys

netlist = open(sys.argv[1]).read()
chains = int(sys.argv[2]) if len(sys.argv) > 2 else 8

# instances and their pin connections
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
driver = {}
for cell, name, pins in instance.findall(netlist):
    if cell in ("module", "input", "output", "wire"):
        continue
    pins = {pin: net.strip() for pin, net in connection.findall(pins)}
    if cell.startswith("SDFH"):
        driver[pins["QN"]] = ("flop", name, pins["SI"])
    elif cell.startswith(("BUF", "HB")) and "Y" in pins:
        driver[pins["Y"]] = ("buffer", name, pins["A"])

# each scan output traced back to its scan input
status = 0
for chain in range(chains):
    net = "scan_out[%d]" % chain
    source = "scan_in[%d]" % chain
    flops = 0
    steps = 0
    while net != source:
        if net not in driver or steps > 100000:
            print("chain %d: broken at net %s after %d flops" % (chain, net, flops))
            status = 1
            break
        kind, name, previous = driver[net]
        flops += kind == "flop"
        net = previous
        steps += 1
    else:
        print("+length%d=%d" % (chain, flops))
sys.exit(status)
