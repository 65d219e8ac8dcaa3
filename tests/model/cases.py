import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dojran_cap as cap  # noqa: E402


def load(name):
    with open(os.path.join(ROOT, "tests", "cases", name + ".json")) as handle:
        return json.load(handle)


def flow_tuple(spec):
    return cap.make_tuple(spec["src"], spec["dst"], spec["sport"], spec["dport"], spec.get("proto", cap.PROTO_UDP))


def build(spec, flow=None, timestamp=0):
    spec = dict(flow or {}, **spec)
    kind = spec.get("kind", "flow")
    vlans = [tuple(v) for v in spec.get("vlans", [])]
    length = spec.get("length")

    if kind == "config":
        frame = cap.pad_frame(cap.ethernet(cap.config_body(spec["operation"], spec.get("tag", 0),
                                                          spec["address"], spec.get("data", 0)),
                                           cap.CONFIG_ETHERTYPE, vlans=vlans))
    elif kind == "raw":
        frame = cap.pad_frame(cap.ethernet(b"", spec["ethertype"], vlans=vlans), length or cap.MIN_FRAME)
    else:
        protocol = spec.get("proto", cap.PROTO_UDP)
        builder = cap.udp if protocol == cap.PROTO_UDP else cap.tcp
        transport = builder(spec["sport"], spec["dport"])
        next_header = spec.get("next_header", protocol)
        if ":" in spec["src"]:
            network = cap.ipv6(spec["src"], spec["dst"], next_header, transport)
            frame = cap.ethernet(network, cap.ETHERTYPE_IPV6, vlans=vlans)
        else:
            network = cap.ipv4(spec["src"], spec["dst"], next_header, transport,
                               options=bytes(4 * spec.get("options", 0)),
                               fragment_offset=spec.get("fragment_offset", 0),
                               more_fragments=spec.get("more_fragments", False))
            if "ihl" in spec:
                network = bytes([0x40 | spec["ihl"]]) + network[1:]
            frame = cap.ethernet(network, cap.ETHERTYPE_IPV4, vlans=vlans)
        frame = cap.pad_frame(frame, length or cap.MIN_FRAME)
        if length is not None and len(frame) > length:
            raise ValueError("headers exceed the frame length")

    data = cap.lane_bytes(timestamp, frame, spec.get("wire_len"))
    if "keep_bytes" in spec:
        data = data[:spec["keep_bytes"]]
    return data


def expand_packets(case):
    packets = []
    for entry in case["packets"]:
        for k in range(entry.get("repeat", 1)):
            start = entry["start"] + k * entry.get("spacing", 0)
            packets.append((start, entry["lane"], entry["packet"], entry))
    return packets


def run(case, scrub_period=None):
    model = cap.DojranCap(ready_time=case.get("ready_time", 0.0),
                          read_step=case.get("read_step", cap.CORE_CYCLE_NS))
    flow = case.get("flow")
    items = []
    for start, lane, spec, entry in expand_packets(case):
        packet_flow = flow if spec.get("kind", "flow") == "flow" else None
        data = build(spec, packet_flow, timestamp=int(start))
        items.append((start, 0, ("packet", lane, data, entry.get("request_time"), entry.get("close_time"))))
    for trigger in case.get("triggers", []):
        items.append((trigger["time"], 2, ("trigger",)))
    if scrub_period:
        last = max(item[0] for item in items)
        t = scrub_period
        while t < last:
            items.append((t, 1, ("scrub",)))
            t += scrub_period
    items.sort(key=lambda item: (item[0], item[1]))

    walks = []
    hash_value = cap.flow_hash(flow_tuple(flow)) if flow else 0
    for time, _, action in items:
        if action[0] == "packet":
            _, lane, data, request_time, close_time = action
            model.add_packet(lane, time, data, request_time, close_time)
    for time, _, action in items:
        if action[0] == "scrub":
            model.scrub(time)
        elif action[0] == "trigger":
            walks.append(model.trigger(time, hash_value, flow_tuple(flow)))
    return model, walks
