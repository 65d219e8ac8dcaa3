import unittest

from cases import build, cap, expand_packets, flow_tuple, load, run


class HashTest(unittest.TestCase):
    def test_vectors(self):
        for vector in load("crc32c")["vectors"]:
            data = vector["ascii"].encode() if "ascii" in vector else bytes.fromhex(vector["hex"])
            with self.subTest(vector=vector):
                self.assertEqual(cap.crc32c(data), int(vector["crc"], 16))

    def test_bucket_fields(self):
        hash_value = 0xA5C3_F00F
        self.assertEqual(cap.bucket_bank(hash_value), 0x7)
        self.assertEqual(cap.bucket_address(hash_value), 0x01)
        self.assertEqual(cap.bucket_tag(hash_value), (hash_value >> 11) & 0x1FFFF)
        self.assertEqual(cap.bucket_index(hash_value), 0x00F)

    def test_hash_is_over_tuple_bytes(self):
        five_tuple = flow_tuple({"src": "10.0.0.1", "dst": "10.0.0.2", "sport": 1, "dport": 2, "proto": 17})
        data = cap.tuple_bytes(five_tuple)
        self.assertEqual(len(data), 37)
        self.assertEqual(data[0], five_tuple >> 288)
        self.assertEqual(data[-1], 17)
        self.assertEqual(cap.flow_hash(five_tuple), cap.crc32c(data))


class ParserTest(unittest.TestCase):
    def test_tuple_bit_order(self):
        for case in load("tuples")["cases"]:
            with self.subTest(case=case["name"]):
                parsed = cap.parse(build(case["packet"]))
                expected = int(case["tuple"].replace(" ", ""), 16)
                self.assertEqual(parsed.five_tuple, expected)
                self.assertEqual(parsed.five_tuple, flow_tuple(case["packet"]))

    def test_flow_or_not(self):
        for case in load("parser")["cases"]:
            with self.subTest(case=case["name"]):
                parsed = cap.parse(build(case["packet"]))
                self.assertEqual(parsed.five_tuple is not None, case["flow"])

    def test_deepest_header_fits(self):
        spec = {"src": "1.2.3.4", "dst": "5.6.7.8", "sport": 1, "dport": 2, "options": 10,
                "vlans": [[34984, 1], [33024, 2]], "length": 90}
        data = build(spec)
        self.assertEqual(8 + 14 + 8 + 60 + 4, 94)
        self.assertIsNotNone(cap.parse(data[:94]).five_tuple)
        self.assertIsNone(cap.parse(data[:93]).five_tuple)

    def test_config_after_tags(self):
        for vlans in ([], [[33024, 4]], [[34984, 4], [33024, 5]]):
            data = build({"kind": "config", "operation": 2, "tag": 9, "address": 0x0800, "vlans": vlans})
            parsed = cap.parse(data)
            self.assertEqual(parsed.config, cap.config_body(2, 9, 0x0800))
            self.assertIsNone(parsed.five_tuple)


class LengthTest(unittest.TestCase):
    def test_states(self):
        for case in load("lengths")["cases"]:
            with self.subTest(case=case["name"]):
                model = cap.DojranCap()
                packet = model.add_packet(0, 0.0, build(case["packet"]))
                model.advance(30000.0)
                self.assertTrue(packet.closed)
                word = model.read_word(0, 0)
                descriptor = cap.decode_descriptor(word)
                self.assertEqual(descriptor["state"], case["state"])
                self.assertEqual(descriptor["stored_bytes"], case["stored_bytes"])
                self.assertEqual(descriptor["flow"], int(case["linked"]))
                self.assertEqual(model.lanes[0].wptr, 1 + case["words"])
                self.assertEqual(model.lanes[0].stored, 1)
                self.assertEqual(model.lanes[0].aborted, int(case["state"] == cap.STATE_ABORTED))

    def test_data_words_hold_lane_bytes(self):
        model = cap.DojranCap()
        data = build({"src": "10.9.0.1", "dst": "10.9.0.2", "sport": 3, "dport": 4, "length": 131}, timestamp=77)
        model.add_packet(0, 0.0, data)
        model.advance(1000.0)
        stored = b"".join(model.read_word(0, k).to_bytes(32, "little") for k in range(1, 6))
        self.assertEqual(stored[:139], data[:139])
        descriptor = cap.decode_descriptor(model.read_word(0, 0))
        self.assertEqual(descriptor["timestamp"], 77)
        self.assertEqual(descriptor["wire_len"], 131)


    def test_pad_byte_of_an_aborted_packet(self):
        model = cap.DojranCap()
        data = build({"src": "10.9.0.1", "dst": "10.9.0.2", "sport": 3, "dport": 4, "length": 101, "wire_len": 100})
        data = data[:-1] + b"\xa5"
        model.add_packet(0, 0.0, data)
        model.advance(1000.0)
        descriptor = cap.decode_descriptor(model.read_word(0, 0))
        self.assertEqual((descriptor["state"], descriptor["stored_bytes"]), (cap.STATE_ABORTED, 110))
        self.assertEqual(model.read_word(0, 4).to_bytes(32, "little")[13], 0xA5)

    def test_runt_with_a_flow_is_passed(self):
        flow = {"src": "10.9.1.1", "dst": "10.9.1.2", "sport": 3, "dport": 4}
        model = cap.DojranCap()
        model.add_packet(0, 0.0, build({}, flow))
        model.add_packet(0, 100.0, build({"keep_bytes": 46}, flow))
        model.add_packet(0, 200.0, build({"keep_bytes": 44}, flow))
        model.add_packet(0, 300.0, build({}, flow))
        walk = model.trigger(1000.0, cap.flow_hash(flow_tuple(flow)))
        self.assertEqual((walk.exported, walk.aborted_passed, walk.reason), (2, 1, cap.END_NULL))
        runt = cap.decode_descriptor(model.read_word(0, 4))
        self.assertEqual((runt["state"], runt["flow"], runt["bp_valid"], runt["bp_address"]), (cap.STATE_ABORTED, 1, 1, 0))


class LaneClockTest(unittest.TestCase):
    def test_stop_after_a_packet(self):
        case = load("clock_stop")
        for entry in case["cases"]:
            with self.subTest(case=entry["name"]):
                model = cap.DojranCap()
                if entry.get("config"):
                    data = build({"kind": "config", "operation": 1, "address": 0x0014, "data": 9})
                else:
                    data = build({"length": entry["length"]}, case["flow"])
                packet = model.add_packet(0, 0.0, data)
                model.stop_clock(0, entry["stop"])
                model.advance(400.0)
                done = model.lanes[0].config_packets == 1 if entry.get("config") else packet.closed
                self.assertEqual(done, entry["stored_while_stopped"])
                self.assertEqual(model.lanes[0].stored, int(done and not entry.get("config")))
                model.run_clock(0, 500.0)
                model.advance(1000.0)
                if entry.get("config"):
                    self.assertEqual(model.lanes[0].scratch, 9)
                    continue
                self.assertTrue(packet.closed and packet.linked)
                descriptor = cap.decode_descriptor(model.read_word(0, 0))
                self.assertEqual((descriptor["state"], descriptor["flow"]), (cap.STATE_CLOSED, 1))

    def test_request_waits_for_the_clock(self):
        case = load("clock_stop")
        model = cap.DojranCap()
        hash_value = cap.flow_hash(flow_tuple(case["flow"]))
        model.add_packet(0, 0.0, build({"length": 60}, case["flow"]))
        model.stop_clock(0, 40.0)
        self.assertEqual(model.trigger(300.0, hash_value).reason, cap.END_NO_BUCKET)
        model.run_clock(0, 600.0)
        self.assertEqual(model.trigger(700.0, hash_value).exported, 1)

    def test_lane_reset_while_stopped(self):
        case = load("clock_stop")
        entry = case["reset"]
        model = cap.DojranCap()
        model.add_packet(0, 0.0, build({"length": entry["length"]}, case["flow"]))
        model.stop_clock(0, entry["stop"])
        model.lane_reset(0, entry["reset"])
        descriptor = cap.decode_descriptor(model.read_word(0, 0))
        self.assertEqual((descriptor["state"], descriptor["flow"], descriptor["stored_bytes"]),
                         (entry["state"], entry["flow"], entry["stored_bytes"]))
        self.assertEqual(model.lanes[0].wptr, entry["wptr"])
        model.run_clock(0, entry["reset"] + 100)
        model.advance(entry["reset"] + 1000)
        self.assertEqual((model.lanes[0].wptr, model.lanes[0].stored, model.lanes[0].aborted), (entry["wptr"], 1, 1))


class LaneResetTest(unittest.TestCase):
    def test_cuts(self):
        case = load("lane_reset")
        for entry in case["cases"]:
            with self.subTest(case=entry["name"]):
                model = cap.DojranCap()
                for start, spec in entry["packets"]:
                    model.add_packet(0, float(start), build(spec, case["flow"], timestamp=start + 1))
                model.lane_reset(0, float(entry["reset"]))
                self.assertEqual(model.lanes[0].wptr, entry["wptr"])
                self.assertEqual(model.lanes[0].stored, len(entry["descriptors"]))
                self.assertEqual(model.lanes[0].aborted, sum(1 for d in entry["descriptors"] if d[1] == cap.STATE_ABORTED))
                for position, state, flow, stored_bytes in entry["descriptors"]:
                    descriptor = cap.decode_descriptor(model.read_word(0, position))
                    self.assertEqual((descriptor["address"], descriptor["state"], descriptor["flow"], descriptor["stored_bytes"]),
                                     (position, state, flow, stored_bytes))
                    if stored_bytes == 0:
                        self.assertEqual((descriptor["hash"], descriptor["bp_valid"], descriptor["timestamp"], descriptor["wire_len"]),
                                         (0, 0, 0, 0))
                    elif stored_bytes >= cap.HEADER_BYTES:
                        self.assertNotEqual(descriptor["timestamp"], 0)

    def test_next_packet_after_a_cut(self):
        case = load("lane_reset")
        model = cap.DojranCap()
        model.add_packet(0, 0.0, build({"length": 400}, case["flow"]))
        model.lane_reset(0, 20.0)
        packet = model.add_packet(0, 300.0, build({"length": 60}, case["flow"]))
        model.advance(1000.0)
        self.assertEqual(packet.position, 1)
        self.assertEqual((model.lanes[0].wptr, model.lanes[0].stored, model.lanes[0].aborted), (5, 2, 1))

    def test_counts_kept(self):
        runts = 0xFFFF
        model = cap.DojranCap(ready_time=4.0 * runts + 100.0)
        for n in range(runts):
            model.add_packet(0, 4.0 * n, bytes(2))
        model.advance(4.0 * runts)
        self.assertEqual(model.read_register(0x0008), (runts, False))
        model.lane_reset(0, 4.0 * runts + 10.0)
        self.assertEqual(model.read_register(0x0000), (3, False))
        self.assertEqual(model.read_register(0x0008), (runts, False))
        model.add_packet(0, 4.0 * runts + 50.0, bytes(2))
        self.assertEqual(model.read_register(0x0008), (runts + 1, False))

    def test_counts_kept_with_the_clock_stopped(self):
        runts = 0xFFFF
        end = 4.0 * runts
        model = cap.DojranCap(ready_time=end + 100.0)
        for n in range(runts):
            model.add_packet(0, 4.0 * n, bytes(2))
        model.stop_clock(0, end + 10.0)
        model.lane_reset(0, end + 20.0)
        model.run_clock(0, end + 30.0)
        self.assertEqual(model.read_register(0x0008), (runts, False))
        model.add_packet(0, end + 50.0, bytes(2))
        self.assertEqual(model.read_register(0x0008), (runts + 1, False))


class ChainTest(unittest.TestCase):
    def check_walks(self, walks, expected):
        self.assertEqual(len(walks), len(expected))
        for walk, want in zip(walks, expected):
            self.assertEqual([lane for lane, _, _ in walk.packets], want["lanes"])
            self.assertEqual(walk.reason, want["reason"])
            self.assertEqual(walk.open_passed, want["open_passed"])
            self.assertEqual(walk.aborted_passed, want["aborted_passed"])
            end = cap.decode_trigger_end(walk.records[-1][0].data)
            self.assertEqual(end["reason"], want["reason"])
            self.assertEqual(end["exported"], len(want["lanes"]))
            self.assertEqual(end["open_passed"], want["open_passed"])
            self.assertEqual(end["aborted_passed"], want["aborted_passed"])

    def test_request_order(self):
        case = load("chain_order")
        model, walks = run(case)
        self.check_walks(walks, case["walks"])
        lanes = [cap.decode_descriptor(record[0].data)["lane"] for record in walks[0].records[1:-1]]
        self.assertEqual(lanes, [1, 0, 2])

    def test_lapped_link(self):
        case = load("lapped_chain")
        model, walks = run(case)
        self.check_walks(walks, case["walks"])
        self.assertGreater(model.lanes[0].wptr, cap.RING_WORDS + 1)

    def test_open_packet(self):
        case = load("open_packet")
        model, walks = run(case)
        self.check_walks(walks, case["walks"])

    def test_aborted_packets(self):
        case = load("aborted_chain")
        model, walks = run(case)
        self.check_walks(walks, case["walks"])

    def test_stale_bucket(self):
        case = load("stale_bucket")
        model, walks = run(case)
        self.check_walks(walks, case["unscrubbed"]["walks"])
        bucket = model.buckets[cap.bucket_index(walks[0].hash_value)]
        self.assertEqual(bucket.lap2, case["unscrubbed"]["true_lap"] & 3)
        self.assertEqual(model.expand(bucket.lane, bucket.lap2), case["unscrubbed"]["expanded_lap"])
        model, walks = run(case, scrub_period=case["scrub_period"])
        self.check_walks(walks, case["scrubbed"]["walks"])

    def test_scrubber_keeps_recent_links(self):
        case = load("chain_order")
        model, walks = run(case)
        self.assertEqual(model.scrub(model.now), 0)
        self.assertEqual(model.trigger(model.now + 10, walks[0].hash_value).exported, 3)

    def test_walk_limit(self):
        case = load("walk_limit")
        model, walks = run(case)
        self.check_walks(walks, case["walks"])
        self.assertEqual(model.walk_limit, 2)

    def test_keep_low_after_overwrite(self):
        case = load("keep_low")
        model, walks = run(case)
        self.check_walks(walks, case["walks"])
        data = walks[0].records[1][1:]
        self.assertEqual(len(data), case["data_words"])
        keeps = [word.keep for word in data]
        first_low = keeps.index(0)
        self.assertEqual(first_low, case["first_low_word"])
        self.assertTrue(all(keep == cap.FULL_KEEP for keep in keeps[:first_low]))
        self.assertTrue(all(keep == 0 for keep in keeps[first_low:]))

    def test_record_format(self):
        case = load("open_packet")
        model, walks = run(case)
        walk = walks[2]
        start = walk.records[0]
        self.assertEqual([word.last for word in start], [False, True])
        self.assertEqual(start[0].data & 0xFF, cap.RECORD_TRIGGER_START)
        self.assertEqual((start[0].data >> 8) & 0xFFFF, 3)
        self.assertEqual((start[0].data >> 32) & cap.MASK32, walk.hash_value)
        five_tuple = flow_tuple(case["flow"])
        self.assertEqual((start[0].data >> 64) & ((1 << 40) - 1), five_tuple >> 256)
        self.assertEqual(start[0].data >> 104, 0)
        self.assertEqual(start[1].data, five_tuple & ((1 << 256) - 1))
        packet = walk.records[1]
        descriptor = cap.decode_descriptor(packet[0].data)
        self.assertEqual(len(packet), 1 + -(-descriptor["stored_bytes"] // 32))
        self.assertEqual(packet[-1].keep, (1 << (descriptor["stored_bytes"] % 32)) - 1)
        self.assertTrue(packet[-1].last and not any(word.last for word in packet[:-1]))
        self.assertEqual(descriptor["bp_valid"], 1)
        self.assertEqual((descriptor["bp_lane"], descriptor["bp_address"], descriptor["bp_lap"]), (0, 0, 0))
        self.assertEqual(packet[0].data >> 242, 0)
        self.assertEqual(model.export_packets, 4)
        self.assertEqual(model.trig_count, 3)

    def test_no_flow_for_other_hash_bits(self):
        case = load("chain_order")
        model, walks = run(case)
        other = walks[0].hash_value ^ (1 << 30)
        walk = model.trigger(model.now + 10, other)
        self.assertEqual(walk.reason, cap.END_MISMATCH)
        self.assertEqual(walk.exported, 0)


class ConfigTest(unittest.TestCase):
    def test_read_drops(self):
        case = load("config_reads")
        model = cap.DojranCap()
        for read in case["reads"]:
            model.add_packet(read["lane"], read["start"],
                             build({"kind": "config", "operation": 2, "tag": read["address"] & 0xFF,
                                    "address": read["address"]}))
        responses = model.take_responses(case["take_time"])
        self.assertEqual(len(responses), case["responses"])
        self.assertEqual(model.cfg_read_drops, case["drops"])
        fields = [cap.decode_read_response(record[0].data) for record in responses]
        for value in fields:
            self.assertEqual(value["missing"], int(value["address"] in case["missing"]))
            self.assertEqual(value["tag"], value["address"] & 0xFF)
            self.assertEqual(value["drops"], 0)
            if value["address"] == 0x0800:
                self.assertEqual(value["data"], cap.ID_VALUE)
        after = case["after"]
        model.add_packet(after["lane"], after["start"],
                         build({"kind": "config", "operation": 2, "tag": 1, "address": after["address"]}))
        value = cap.decode_read_response(model.take_responses(after["start"] + 200)[0][0].data)
        self.assertEqual((value["lane"], value["data"], value["drops"]), (after["lane"], after["data"], after["drops"]))

    def test_write_then_read(self):
        model = cap.DojranCap()
        model.add_packet(2, 0.0, build({"kind": "config", "operation": 1, "address": 0x0818, "data": 0xCAFE}))
        model.add_packet(2, 40.0, build({"kind": "config", "operation": 2, "tag": 5, "address": 0x0818}))
        model.add_packet(2, 80.0, build({"kind": "config", "operation": 1, "address": 0x0800, "data": 1}))
        model.add_packet(2, 120.0, build({"kind": "config", "operation": 7, "address": 0x0818, "data": 1}))
        model.add_packet(2, 160.0, build({"kind": "config", "operation": 2, "tag": 6, "address": 0x0800}))
        values = [cap.decode_read_response(r[0].data) for r in model.take_responses(400.0)]
        self.assertEqual([(v["tag"], v["data"]) for v in values], [(5, 0xCAFE), (6, cap.ID_VALUE)])
        self.assertEqual(model.lanes[2].config_packets, 5)
        self.assertEqual(model.lanes[2].stored, 0)
        self.assertEqual(model.lanes[2].wptr, 0)

    def test_lane_registers(self):
        model = cap.DojranCap(ready_time=50.0)
        flow = {"src": "10.9.0.1", "dst": "10.9.0.2", "sport": 3, "dport": 4}
        model.add_packet(1, 0.0, build({}, flow))
        model.add_packet(1, 100.0, build({"length": 100}, flow))
        model.add_packet(1, 200.0, build({"length": 50}, flow))
        model.advance(1000.0)
        read = model.read_register
        self.assertEqual(read(0x0104), (2, False))
        self.assertEqual(read(0x0108), (1, False))
        self.assertEqual(read(0x010C), (1, False))
        self.assertEqual(read(0x0118), (8, False))
        self.assertEqual(read(0x011C), (0, False))
        self.assertEqual(read(0x0102), (0, True))
        self.assertEqual(read(0x0820), (0, True))
        self.assertEqual(read(0x0804), (cap.WALK_LIMIT_RESET, False))
        self.assertEqual(read(0x0808), (1, False))

    def test_unaligned_addresses(self):
        case = load("unaligned")
        model = cap.DojranCap()
        start = 0.0
        for address, value in case["aligned"].items():
            model.add_packet(1, start, build({"kind": "config", "operation": 1, "address": int(address), "data": value}))
            start += 40.0
        for address, value in case["writes"]:
            model.add_packet(2, start, build({"kind": "config", "operation": 1, "address": address, "data": value}))
            start += 40.0
        for tag, address in enumerate(case["reads"]):
            model.add_packet(3, start, build({"kind": "config", "operation": 2, "tag": tag, "address": address}))
            start += 40.0
            for record in model.take_responses(start):
                value = cap.decode_read_response(record[0].data)
                self.assertEqual((value["missing"], value["data"], value["address"]), (1, 0, case["reads"][value["tag"]]))
        for address, value in case["aligned"].items():
            self.assertEqual(model.read_register(int(address)), (value, False))
        self.assertEqual(model.lanes[3].config_packets, len(case["reads"]))
        self.assertEqual(model.lanes[2].config_packets, len(case["writes"]))

    def test_wptr_lap_is_wide(self):
        model = cap.DojranCap()
        model.lanes[4].wptr = (0x1_2345_6789 << 9) | 17
        self.assertEqual(model.read_register(0x041C), (0x2345_6789, False))
        self.assertEqual(model.read_register(0x0418), (17, False))
        self.assertEqual(model.expand(4, 0x1), 0x1_2345_6789 - 0)
        self.assertEqual(model.expand(4, 0x0), 0x1_2345_6788)
        self.assertEqual(model.expand(4, 0x2), 0x1_2345_6786)


class BuilderTest(unittest.TestCase):
    def test_lane_stream(self):
        data = build({"src": "10.0.0.1", "dst": "10.0.0.2", "sport": 1, "dport": 2, "length": 61}, timestamp=0x010203040506)
        self.assertEqual(len(data), 70)
        self.assertEqual(data[:8], bytes.fromhex("010203040506003d"))
        self.assertEqual(cap.halfwords(data)[0], 0x0102)
        self.assertEqual(cap.check_length(data), (True, 61))

    def test_ipv4_checksum(self):
        header = cap.ipv4("192.168.0.1", "192.168.0.199", 17, b"")[:20]
        self.assertEqual(cap.checksum16(header), 0)

    def test_repeat(self):
        starts = [start for start, _, _, _ in expand_packets(load("lapped_chain"))]
        self.assertEqual(len(starts), 13)
        self.assertEqual(starts[1:3], [100, 860])


if __name__ == "__main__":
    unittest.main()
