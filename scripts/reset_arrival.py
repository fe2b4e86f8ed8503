# Reset arrival times from a routed design
#
# Run inside nextpnr-ecp5 with --run on a routed netlist. nextpnr times the
# path from the reset synchronizer through the DCCA to the reset's users, but
# takes the global line as zero delay, so this script writes the routed delay
# of every leg for scripts/check_reset_release.py.
import json
import os
import sys

RESET = os.environ.get("RESET_ARRIVAL_NET", "pixel_reset")
OUTPUT = os.environ.get("RESET_ARRIVAL_OUT", "reset_arrival.json")
CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "WCK")


def fail(message):
    print("reset_arrival: FAIL, " + message)
    sys.stdout.flush()
    os._exit(1)


def find_net(name):
    try:
        return ctx.nets[name]
    except Exception:
        fail("net %s not found" % name)


def net_users(net):
    try:
        return list(net.users)
    except TypeError:
        return [net.users[index] for index in range(len(net.users))]


def delay_ns(value):
    for name in ("maxDelay", "max_delay"):
        if hasattr(value, name):
            value = getattr(value, name)
            value = value() if callable(value) else value
            break
    return ctx.getDelayNS(value) if isinstance(value, int) else float(value)


def port_net(cell, port):
    try:
        return cell.ports[port].net
    except Exception:
        return None


# Walk a routed net back from a cell pin to its source, adding pip delays.
# getNetinfoRouteDelay gives zero on a global line, so every leg is walked.
def walk_ns(net, cell, port):
    wire = ctx.getBelPinWire(cell.bel, port)
    total = 0.0
    for _ in range(1000):
        try:
            pip = net.wires[wire].pip
        except Exception:
            fail("net %s has no routing at %s towards %s.%s" % (net.name, wire, cell.name, port))
        if pip is None or str(pip) in ("", "None"):
            return round(total, 4)
        total += delay_ns(ctx.getPipDelay(pip))
        wire = ctx.getPipSrcWire(pip)
    fail("net %s does not end at a source wire" % net.name)


# Clock net and leaf delay of a cell, from its clock pin back to the buffer
def clock_leaf(cell):
    for port in CLOCK_PORTS:
        net = port_net(cell, port)
        if net is not None:
            return str(net.name), walk_ns(net, cell, port)
    return None, None


# Flip-flops that a logic user drives, through other logic
def flip_flops_after(cell, depth=8):
    found = []
    for port_name, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None or net.driver.cell.name != cell.name:
            continue
        if str(net.driver.port) != str(port_name):
            continue
        for user in net_users(net):
            if str(user.cell.type) == "TRELLIS_FF":
                clock, _ = clock_leaf(user.cell)
                mode = user.cell.params["SRMODE"] if "SRMODE" in user.cell.params else ""
                found.append({"cell": str(user.cell.name), "port": str(user.port), "clock": clock,
                              "srmode": str(mode)})
            elif depth == 0:
                fail("logic after %s is deeper than the walk" % cell.name)
            else:
                found.extend(flip_flops_after(user.cell, depth - 1))
    return found


# Find the buffer and the synchronizer behind it
reset = find_net(RESET)
buffer = reset.driver.cell
if buffer is None or str(buffer.type) != "DCCA":
    fail("%s is not driven by a DCCA (driver %s)" % (RESET, buffer.type if buffer else "none"))
local = port_net(buffer, "CLKI")
if local is None or local.driver.cell is None:
    fail("DCCA %s has nothing on CLKI" % buffer.name)
source = local.driver.cell
if str(source.type) != "TRELLIS_FF":
    fail("%s comes from %s, not a flip-flop" % (local.name, source.type))
local_users = [user for user in net_users(local)]
buffer_users = [user for user in local_users if user.cell.name == buffer.name]
if len(buffer_users) != 1:
    fail("%s does not reach the DCCA exactly once" % local.name)
source_clock, source_clock_ns = clock_leaf(source)
if source_clock is None:
    fail("synchronizer %s has no clock" % source.name)

# Take every user of the global line
users = []
for user in net_users(reset):
    clock, clock_ns = clock_leaf(user.cell)
    entry = {"cell": str(user.cell.name), "port": str(user.port), "type": str(user.cell.type),
             "route_ns": walk_ns(reset, user.cell, user.port), "clock": clock, "clock_ns": clock_ns}
    if str(user.cell.type) != "TRELLIS_FF":
        entry["flip_flops"] = flip_flops_after(user.cell)
    users.append(entry)
if not users:
    fail("%s has no users" % RESET)

result = {
    "net": RESET,
    "buffer": str(buffer.name),
    "source": {"cell": str(source.name), "clock": source_clock, "clock_ns": source_clock_ns,
               "local_net": str(local.name), "local_ns": walk_ns(local, buffer, "CLKI"),
               "other_local_users": len(local_users) - 1},
    "users": users,
}
with open(OUTPUT, "w") as handle:
    json.dump(result, handle, indent=1, sort_keys=True)
routes = [user["route_ns"] for user in users]
print("reset_arrival: %s from %s through %s, %d users, global line %.3f to %.3f ns, wrote %s" % (
    RESET, source.name, buffer.name, len(users), min(routes), max(routes), OUTPUT))
