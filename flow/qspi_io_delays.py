# routed delays of every qspi pad path, from the input pads to the registers they reach and from the
# launching registers to the qspi_io pads, with qspi_sck at each register, for scripts/check_qspi_io_routes.py
import json
import os

DATABASE_ROOTS = [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
                  "/usr/share/trellis/database"]
INPUT_PADS = ["qspi_io[%d]" % line for line in range(4)] + ["qspi_cs_n"]
CLOCK_PAD = "qspi_sck"
CONSTANT_NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")
LUT_INPUTS = ("A", "B", "C", "D")
DEPTH_LIMIT = 32
# i/o logic outputs, with the timing entry and the data pin of their registers
IOLOGIC_OUTPUTS = {"IOLDO": ("IOLOGIC:MODE=OREG", "TXDATA0"), "IOLTO": ("IOLOGIC:MODE=TSREG", "TSDATA0")}

errors = []


def ns(delay):
    return ctx.getDelayNS(delay)


# The cell figures are those of the router's own timing model, the trellis timing database of the
# grade, taken as minimum and maximum of each arc. Routed net delays have one figure, used for both.
def load_database(speed):
    for root in DATABASE_ROOTS:
        path = os.path.join(root, "ECP5", "timing", "speed_%s" % speed, "cells.json")
        if root and speed and os.path.isfile(path):
            return json.load(open(path))
    raise RuntimeError("no trellis timing database for speed grade %r" % speed)


def arc(cell_type, source, target):
    for entry in database[cell_type]:
        if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == target:
            return (min(entry["rising"][0], entry["falling"][0]) / 1000.0,
                    max(entry["rising"][2], entry["falling"][2]) / 1000.0)
    raise RuntimeError("no %s to %s arc of %s" % (source, target, cell_type))


def check(cell_type, pin):
    setup = hold = None
    for entry in database[cell_type]:
        if entry["type"] == "SetupHold" and entry["pin"] == pin:
            setup = max(setup or 0, entry["setup"][2] / 1000.0)
            hold = max(hold or 0, entry["hold"][2] / 1000.0)
    if setup is None:
        raise RuntimeError("no setup and hold of %s %s" % (cell_type, pin))
    return setup, hold


def port_net(cell, port):
    if port not in cell.ports:
        return None
    return cell.ports[port].net


# the bindings' iterators work in a for statement but not in a comprehension
def user_at(net, cell, port=None):
    for user in net.users:
        if user.cell.name == cell.name and (port is None or str(user.port) == port):
            return user
    return None


def route(net, user):
    return ns(ctx.getNetinfoRouteDelay(net, user))


def pad_of(name):
    for cell_name, cell in ctx.cells:
        if str(cell.type) == "TRELLIS_IO":
            net = port_net(cell, "B")
            if net is not None and net.name == name:
                return cell
    return None


def param(cell, name):
    return str(cell.params[name]).strip() if name in cell.params else ""


# a comb cell without a mode is a plain LUT
def is_lut(cell):
    return str(cell.type) == "TRELLIS_COMB" and param(cell, "MODE") in ("", "LOGIC")


# qspi_sck from its pad through the clock buffer to a register's clock pin
def clock_arrival(cell):
    net = port_net(cell, "CLK")
    if net is None or net.driver is None or net.driver.cell is None:
        return None, "no clock"
    earliest = latest = 0.0
    for depth in range(4):
        driver = net.driver.cell
        delay = route(net, user_at(net, cell))
        earliest, latest = earliest + delay, latest + delay
        if str(driver.type) == "TRELLIS_IO":
            pad = port_net(driver, "B")
            if pad is None or pad.name != CLOCK_PAD:
                return None, "clocked from pad %s" % (pad.name if pad else driver.name)
            return (earliest, latest), None
        # a clock buffer adds nothing in the router's model
        if str(driver.type) != "DCCA":
            return None, "clock %s passes %s (%s)" % (net.name, driver.name, driver.type)
        cell, net = driver, port_net(driver, "CLKI")
        if net is None or net.driver is None or net.driver.cell is None:
            return None, "clock buffer %s has no source" % driver.name
    return None, "clock of %s not traced to a pad" % cell.name


def edge(cell):
    if str(cell.type) == "TRELLIS_FF":
        return "negedge" if param(cell, "CLKMUX") == "INV" else "posedge"
    # the i/o logic inverts its clock in the output or input clock multiplexer
    for name in ("CLKOMUX", "CLKIMUX"):
        if param(cell, name) == "INV":
            return "negedge"
    return "posedge"


# every register pin that an input pad reaches, with the earliest and latest arrival
def trace_input(pad_name):
    pad = pad_of(pad_name)
    if pad is None:
        errors.append("%s: no pad" % pad_name)
        return []
    start = port_net(pad, "O")
    if start is None:
        errors.append("%s: pad has no input" % pad_name)
        return []
    windows = {}
    endpoints = {}
    pending = [(start, 0.0, 0.0, 0)]
    while pending:
        net, earliest, latest, depth = pending.pop()
        if depth > DEPTH_LIMIT:
            errors.append("%s: more than %d logic levels from the pad" % (pad_name, DEPTH_LIMIT))
            return []
        for user in net.users:
            cell, port = user.cell, str(user.port)
            delay = route(net, user)
            low, high = earliest + delay, latest + delay
            kind = str(cell.type)
            if kind in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
                key = (cell.name, port)
                old = endpoints.get(key)
                endpoints[key] = (min(old[0], low), max(old[1], high)) if old else (low, high)
                continue
            if is_lut(cell) and port in LUT_INPUTS:
                output = port_net(cell, "F")
                if port_net(cell, "OFX") is not None:
                    errors.append("%s: %s drives a wide multiplexer, not modelled" % (pad_name, cell.name))
                if output is None:
                    continue
                low, high = low + LUT[0], high + LUT[1]
                old = windows.get(cell.name)
                if old and old[0] <= low and old[1] >= high:
                    continue
                windows[cell.name] = (min(old[0], low), max(old[1], high)) if old else (low, high)
                pending.append((output, low, high, depth + 1))
                continue
            errors.append("%s: reaches %s port %s (%s %s), not modelled" % (
                pad_name, cell.name, port, kind, param(cell, "MODE")))

    found = []
    for (name, port), (low, high) in sorted(endpoints.items()):
        cell = ctx.cells[name]
        kind = str(cell.type)
        checks = FF_CHECKS if kind == "TRELLIS_FF" else IOLOGIC_CHECKS
        if port not in checks:
            errors.append("%s: reaches %s port %s, not a data, enable or reset pin" % (pad_name, name, port))
            continue
        clock, problem = clock_arrival(cell)
        if problem:
            errors.append("%s: %s %s" % (pad_name, name, problem))
            continue
        setup, hold = checks[port]
        found.append({"cell": name, "type": kind, "pin": port, "edge": edge(cell),
                      "data_min_ns": round(low, 4), "data_max_ns": round(high, 4),
                      "clock_min_ns": round(clock[0], 4), "clock_max_ns": round(clock[1], 4),
                      "setup_ns": setup, "hold_ns": hold})
    return found


# every register that launches into a cell pin, back through the logic between them
def trace_back(sink, sink_port, where):
    net = port_net(sink, sink_port)
    if net is None:
        return None
    sources = []
    pending = [(net, sink.name, sink_port, 0.0, 0.0, 0)]
    while pending:
        net, cell_name, cell_port, earliest, latest, depth = pending.pop()
        if depth > DEPTH_LIMIT:
            errors.append("%s: more than %d logic levels" % (where, DEPTH_LIMIT))
            return sources
        if net.name in CONSTANT_NETS:
            continue
        user = user_at(net, ctx.cells[cell_name], cell_port)
        if net.driver is None or net.driver.cell is None or user is None:
            errors.append("%s: net %s has no driver" % (where, net.name))
            continue
        driver, driver_port = net.driver.cell, str(net.driver.port)
        delay = route(net, user)
        low, high = earliest + delay, latest + delay
        kind = str(driver.type)
        if is_lut(driver) and driver_port == "F":
            for lut_input in LUT_INPUTS:
                source = port_net(driver, lut_input)
                if source is not None:
                    pending.append((source, driver.name, lut_input, low + LUT[0], high + LUT[1], depth + 1))
            continue
        if kind == "TRELLIS_FF" and driver_port == "Q":
            launch = FF_CLOCK_TO_OUT
        elif kind in ("IOLOGIC", "SIOLOGIC") and driver_port in IOLOGIC_OUTPUTS:
            timing, data_pin = IOLOGIC_OUTPUTS[driver_port]
            launch = arc(timing, "CLK", driver_port)
        else:
            errors.append("%s: driven through %s port %s (%s %s), not modelled" % (
                where, driver.name, driver_port, kind, param(driver, "MODE")))
            continue
        clock, problem = clock_arrival(driver)
        if problem:
            errors.append("%s: %s %s" % (where, driver.name, problem))
            continue
        source = {"cell": driver.name, "type": kind, "edge": edge(driver),
                  "clock_min_ns": round(clock[0], 4), "clock_max_ns": round(clock[1], 4),
                  "launch_min_ns": launch[0], "launch_max_ns": launch[1],
                  "data_min_ns": round(low, 4), "data_max_ns": round(high, 4)}
        # the timer takes an i/o logic register on the rising edge whatever its clock
        # multiplexer, so the path into it is measured here as well
        if kind in ("IOLOGIC", "SIOLOGIC"):
            feeds = trace_back(driver, data_pin, "%s %s" % (driver.name, data_pin))
            source["feeds"] = feeds or []
            source["setup_ns"], source["hold_ns"] = check(timing, data_pin)
        sources.append(source)
    return sources


# the pad drives its pin from the i/o logic when an output register is packed there
def trace_outputs():
    outputs = {}
    for line in range(4):
        name = "qspi_io[%d]" % line
        pad = pad_of(name)
        if pad is None:
            continue
        entry = {}
        for role, ports in (("data", ("IOLDO", "I")), ("enable", ("IOLTO", "T"))):
            traced = [trace_back(pad, port, "%s %s" % (name, port)) for port in ports]
            traced = [sources for sources in traced if sources is not None]
            if len(traced) != 1:
                errors.append("%s: %d pad pins carry the %s" % (name, len(traced), role))
                continue
            entry[role] = traced[0]
        outputs[name] = entry
    return outputs


# A failure here is written into the file for the check to report, because an exception would end
# a full route before it writes its configuration.
speed = os.environ.get("QSPI_IO_SPEED", "")
result = {"speed": int(speed) if speed.isdigit() else None, "inputs": {}, "outputs": {}, "errors": errors}
try:
    database = load_database(speed)
    LUT = arc("SLOGICB", "A0", "F0")
    FF_CLOCK_TO_OUT = arc("SLOGICB", "CLK", "Q0")
    FF_CHECKS = {"DI": check("SLOGICB", "DI0"), "M": check("SLOGICB", "M0"), "CE": check("SLOGICB", "CE"),
                 "LSR": check("SLOGICB", "LSR")}
    IOLOGIC_CHECKS = {"LSR": check("IOLOGIC:MODE=OREG", "LSR"), "CE": check("IOLOGIC:MODE=OREG", "CE")}
    result["inputs"] = {name: trace_input(name) for name in INPUT_PADS}
    result["outputs"] = trace_outputs()
except Exception as error:
    errors.append("qspi_io_delays.py stopped: %s" % error)
with open(os.environ.get("QSPI_IO_DELAYS", "qspi_io_delays.json"), "w") as handle:
    json.dump(result, handle, indent=1, sort_keys=True)
print("qspi io delays: %d input endpoints, %d output pads, %d errors" % (
    sum(len(found) for found in result["inputs"].values()), len(result["outputs"]), len(errors)))
