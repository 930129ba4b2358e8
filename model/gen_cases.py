#!/usr/bin/env python3
"""Writes the top-level test cases under tests/cases/ from the reference model."""

import cmath
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pbch_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/gen_cases.py"
SEED_TRIES = 40


def package_pe_per_path():
    """PE_PER_PATH as the RTL package sets it, since the pruning threshold changes the metrics."""
    with open(os.path.join(ROOT, "rtl", "pbch_pkg.sv")) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:4] == ["parameter", "int", "PE_PER_PATH", "="]:
                return int(words[4])
    raise SystemExit("rtl/pbch_pkg.sv sets no PE_PER_PATH")


PE = package_pe_per_path()


def mib_bits(k_ssb_lsb=0, scs_common=0, dmrs_type_a=0, pdcch_sib1=0x5C, barred=0, intra_freq=1):
    """MIB as payload bits 0 to 23 (bit 0 in the MSB), SFN MSBs left zero (TS 38.331 field order)."""
    bits = [0] * 7
    bits.append(scs_common & 1)
    bits += [(k_ssb_lsb >> (3 - i)) & 1 for i in range(4)]
    bits.append(dmrs_type_a & 1)
    bits += [(pdcch_sib1 >> (7 - i)) & 1 for i in range(8)]
    bits += [barred & 1, intra_freq & 1, 0]
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def gains(*pairs):
    return tuple(amplitude * cmath.exp(1j * phase) for amplitude, phase in pairs)


# expectations: decode (true hypothesis passes first), decoy (best fails, second is
# the true one and passes), noise (not detected), crc_fail (detected, both fail),
# wrap (decodes, and the reported metric passed 4,095), clip (decodes, with sums
# above 2,047 and below -2,048 before both saturations)
CASES = [
    # workload, decoy stronger than the true DMRS; one configuration, so that the SSBs can run back to back
    dict(name="SSB_DECOY_0", cell_id=401, lmax=1, shift=15, threshold=150, ssb_index=3, sfn=17, half_frame=0,
         mib=mib_bits(5), channel=dict(gains=gains((1.0, 0.4), (0.8, -1.9)), snr_db=12, decoy=(6, 1.5, 1.1)),
         expect="decoy", seed=100),
    dict(name="SSB_DECOY_1", cell_id=401, lmax=1, shift=15, threshold=150, ssb_index=0, sfn=18, half_frame=1,
         mib=mib_bits(9, pdcch_sib1=0x21), channel=dict(gains=gains((0.9, 2.2), (1.0, 0.3)), snr_db=12,
                                                       decoy=(5, 1.6, -0.7)),
         expect="decoy", seed=200),
    dict(name="SSB_DECOY_2", cell_id=401, lmax=1, shift=15, threshold=150, ssb_index=6, sfn=19, half_frame=0,
         mib=mib_bits(2, scs_common=1), channel=dict(gains=gains((1.1, -0.9), (0.7, 1.4)), snr_db=12,
                                                     decoy=(1, 1.4, 2.5), taps=(0.3, 0.3)),
         expect="decoy", seed=300),
    dict(name="SSB_DECOY_3", cell_id=401, lmax=1, shift=15, threshold=150, ssb_index=1, sfn=20, half_frame=0,
         mib=mib_bits(11), channel=dict(gains=gains((1.0, 0.0), (0.9, 2.8)), snr_db=12, decoy=(2, 1.5, 0.4)),
         expect="decoy", seed=400),
    dict(name="SSB_DECOY_4", cell_id=401, lmax=1, shift=15, threshold=150, ssb_index=5, sfn=21, half_frame=1,
         mib=mib_bits(0, barred=1), channel=dict(gains=gains((0.8, 1.0), (1.0, -2.4)), snr_db=12,
                                                 decoy=(7, 1.7, -2.0)),
         expect="decoy", seed=500),
    dict(name="SSB_DECOY_5", cell_id=401, lmax=1, shift=15, threshold=150, ssb_index=4, sfn=22, half_frame=0,
         mib=mib_bits(14, pdcch_sib1=0xA3), channel=dict(gains=gains((1.0, -0.2), (1.0, 1.7)), snr_db=12,
                                                         decoy=(3, 1.5, 3.0)),
         expect="decoy", seed=600),

    # Lmax, half-frame and index bits
    dict(name="SSB_L4_HF0", cell_id=0, lmax=0, shift=15, threshold=120, ssb_index=2, sfn=512, half_frame=0,
         mib=mib_bits(3), channel=dict(gains=gains((1.0, 0.6), (0.6, -1.0)), snr_db=3), expect="decode", seed=700),
    dict(name="SSB_L4_HF1", cell_id=0, lmax=0, shift=15, threshold=120, ssb_index=2, sfn=512, half_frame=1,
         mib=mib_bits(3), channel=dict(gains=gains((1.0, 0.6), (0.6, -1.0)), snr_db=3), expect="decode", seed=800),
    dict(name="SSB_L8", cell_id=1007, lmax=1, shift=14, threshold=120, ssb_index=7, sfn=1023, half_frame=1,
         mib=mib_bits(7), channel=dict(gains=gains((0.7, -2.6), (0.9, 0.9)), snr_db=3), expect="decode", seed=900),
    dict(name="SSB_L64", cell_id=566, lmax=3, shift=16, threshold=120, ssb_index=61, sfn=333, half_frame=0,
         mib=mib_bits(4), channel=dict(gains=gains((1.0, 1.3), (0.8, 0.1)), snr_db=3), expect="decode", seed=1000),

    # k_SSB: MSB in payload bit A+5, four LSBs in the MIB
    dict(name="SSB_K6", cell_id=38, lmax=1, shift=15, threshold=120, ssb_index=2, sfn=44, half_frame=0,
         mib=mib_bits(6), k_ssb_msb=0, channel=dict(gains=gains((1.0, 0.2), (1.0, 2.0)), snr_db=3),
         expect="decode", seed=1100),
    dict(name="SSB_K18", cell_id=39, lmax=1, shift=15, threshold=120, ssb_index=3, sfn=45, half_frame=0,
         mib=mib_bits(2), k_ssb_msb=1, channel=dict(gains=gains((1.0, -0.5), (0.9, 1.0)), snr_db=3),
         expect="decode", seed=1200),
    dict(name="SSB_K24", cell_id=650, lmax=0, shift=14, threshold=120, ssb_index=1, sfn=46, half_frame=1,
         mib=mib_bits(8), k_ssb_msb=1, channel=dict(gains=gains((0.8, 0.0), (1.0, -1.2)), snr_db=3),
         expect="decode", seed=1300),

    # timing offsets
    dict(name="SSB_OFS_15K_0US", cell_id=101, lmax=1, shift=15, threshold=100, ssb_index=5, sfn=600, half_frame=0,
         mib=mib_bits(1), channel=dict(gains=gains((1.0, 0.3), (0.9, -0.8)), snr_db=5, scs_khz=15, offset_us=0.0),
         expect="decode", seed=1400),
    dict(name="SSB_OFS_15K_014US", cell_id=102, lmax=1, shift=15, threshold=100, ssb_index=1, sfn=601,
         half_frame=0, mib=mib_bits(1), channel=dict(gains=gains((1.0, 0.3), (0.9, -0.8)), snr_db=5, scs_khz=15,
                                                     offset_us=0.14), expect="decode", seed=1500),
    dict(name="SSB_OFS_15K_05US", cell_id=103, lmax=1, shift=15, threshold=100, ssb_index=6, sfn=602,
         half_frame=1, mib=mib_bits(1), channel=dict(gains=gains((1.0, 0.3), (0.9, -0.8)), snr_db=5, scs_khz=15,
                                                     offset_us=0.5), expect="decode", seed=1600),
    dict(name="SSB_OFS_15K_1US", cell_id=104, lmax=1, shift=15, threshold=100, ssb_index=2, sfn=603, half_frame=1,
         mib=mib_bits(1), channel=dict(gains=gains((1.0, 0.3), (0.9, -0.8)), snr_db=5, scs_khz=15, offset_us=1.0),
         expect="decode", seed=1700),
    dict(name="SSB_OFS_30K_0US", cell_id=905, lmax=1, shift=14, threshold=100, ssb_index=0, sfn=604, half_frame=0,
         mib=mib_bits(1), channel=dict(gains=gains((0.9, -1.5), (1.0, 0.7)), snr_db=5, scs_khz=30, offset_us=0.0),
         expect="decode", seed=1800),
    dict(name="SSB_OFS_30K_014US", cell_id=906, lmax=1, shift=14, threshold=100, ssb_index=3, sfn=605,
         half_frame=0, mib=mib_bits(1), channel=dict(gains=gains((0.9, -1.5), (1.0, 0.7)), snr_db=5, scs_khz=30,
                                                     offset_us=0.14), expect="decode", seed=1900),
    dict(name="SSB_OFS_30K_05US", cell_id=907, lmax=1, shift=14, threshold=100, ssb_index=4, sfn=606,
         half_frame=1, mib=mib_bits(1), channel=dict(gains=gains((0.9, -1.5), (1.0, 0.7)), snr_db=5, scs_khz=30,
                                                     offset_us=0.5), expect="decode", seed=2000),
    dict(name="SSB_OFS_30K_1US", cell_id=908, lmax=1, shift=14, threshold=100, ssb_index=7, sfn=607, half_frame=1,
         mib=mib_bits(1), channel=dict(gains=gains((0.9, -1.5), (1.0, 0.7)), snr_db=5, scs_khz=30, offset_us=1.0),
         expect="decode", seed=2100),

    # failures and metric wrap
    dict(name="SSB_NOISE", cell_id=222, lmax=1, shift=15, threshold=150, ssb_index=0, sfn=0, half_frame=0,
         mib=mib_bits(0), channel=dict(noise_only=True, snr_db=0), expect="noise", seed=2200),
    dict(name="SSB_CRC_FAIL", cell_id=223, lmax=1, shift=13, threshold=150, ssb_index=2, sfn=9, half_frame=0,
         mib=mib_bits(0), channel=dict(gains=gains((1.0, 0.5), (1.0, -0.5)), snr_db=6, data_gain=0.0),
         expect="crc_fail", seed=2300),
    dict(name="SSB_WRAP", cell_id=77, lmax=1, shift=12, threshold=60, ssb_index=3, sfn=100, half_frame=0,
         mib=mib_bits(12), channel=dict(gains=gains((1.0, 0.0), (1.0, 1.0)), snr_db=-4), expect="wrap", seed=2400),

    # both fail again; this seed's reported path passed through list slot 5 from path 6's one-branch
    # with an even metric, which a stuck low metric bit in that selection would change
    dict(name="SSB_CRC_FAIL_LIST", cell_id=223, lmax=1, shift=13, threshold=150, ssb_index=2, sfn=9, half_frame=0,
         mib=mib_bits(0), channel=dict(gains=gains((1.0, 0.5), (1.0, -0.5)), snr_db=6, data_gain=0.0),
         expect="crc_fail", seed=5383),

    # strong DMRS with the antennas in opposite phase, so that the correlator's run sums and the
    # estimator's smoothed estimates pass both 12-bit limits
    dict(name="SSB_CLIP", cell_id=515, lmax=1, shift=20, threshold=150, ssb_index=4, sfn=700, half_frame=1,
         mib=mib_bits(10), channel=dict(gains=gains((10.0, 0.2), (10.0, -2.9)), snr_db=20), expect="clip",
         seed=2600),
]


def true_hypothesis(case):
    return model.hypothesis_of(case["ssb_index"], case["half_frame"], case["lmax"])


def decoded_correctly(case, result):
    fields = result.get("fields")
    if fields is None or not result["crc_ok"] or fields["hypothesis"] != true_hypothesis(case):
        return False
    ssb_index = case["ssb_index"] & (0x3F if model.lmax_value(case["lmax"]) == 64 else 7)
    if model.lmax_value(case["lmax"]) == 4:
        ssb_index &= 3
    raw = (case["ssb_index"] >> 3) & 7 if model.lmax_value(case["lmax"]) == 64 else case.get("k_ssb_msb", 0) << 2
    mib = case["mib"] & ~(0x3F << 17) | (((case["sfn"] >> 4) & 0x3F) << 17)
    return (fields["sfn"] == case["sfn"] and fields["half_frame"] == case["half_frame"]
            and fields["ssb_index"] == ssb_index and fields["raw_bits"] == raw and fields["mib"] == mib)


def clip_range(tones, case, hypothesis):
    """Lowest and highest value, before saturation, of the run sums and of the smoothed estimates."""
    dmrs, _ = model.split_tones(tones, case["cell_id"])
    products = model.dmrs_products(dmrs, hypothesis, case["cell_id"])
    runs = [sum(products[4 * run + j][antenna][part] for j in range(4)) >> 6
            for run in range(model.DMRS_TONES // 4) for antenna in range(2) for part in range(2)]
    smoothed = []
    for segment, (first, _) in enumerate(model.SEGMENTS):
        last = model.SEGMENT_END[segment] - 1
        for m in range(first, last + 1):
            for antenna in range(2):
                for part in range(2):
                    here = products[m][antenna][part]
                    before = products[m - 1][antenna][part] if m > first else here
                    after = products[m + 1][antenna][part] if m < last else here
                    smoothed.append((before + 2 * here + after) >> 6)
    return min(runs), max(runs), min(smoothed), max(smoothed)


def meets(case, tones, result):
    expect = case["expect"]
    if expect == "noise":
        return not result["detected"]
    if not result["detected"]:
        return False
    if expect == "crc_fail":
        return not result["crc_ok"] and len(result["decoded"]) == 2
    if expect == "decoy":
        return (result["second_used"] and result["second"] == true_hypothesis(case)
                and decoded_correctly(case, result))
    ok = not result["second_used"] and result["best"] == true_hypothesis(case) and decoded_correctly(case, result)
    if expect == "wrap":
        ok = ok and result["metric_unwrapped"] > model.METRIC_MASK
    if expect == "clip" and ok:
        run_low, run_high, smooth_low, smooth_high = clip_range(tones, case, result["best"])
        ok = run_low < -2048 and run_high > 2047 and smooth_low < -2048 and smooth_high > 2047
    return ok


def config_of(case):
    return dict(cell_id=case["cell_id"], lmax=case["lmax"], llr_shift=case["shift"], threshold=case["threshold"])


def build(case):
    for seed in range(case["seed"], case["seed"] + SEED_TRIES):
        rng = np.random.default_rng(seed)
        channel = model.Channel(**case["channel"])
        _, tones = model.encode_ssb(case["mib"], case["sfn"], case["half_frame"], case["ssb_index"], case["lmax"],
                                    case["cell_id"], case.get("k_ssb_msb", 0), channel=channel, rng=rng)
        result = model.decode_ssb(tones, config_of(case), PE)
        if meets(case, tones, result):
            return seed, tones, result
    raise SystemExit(f"{case['name']}: no seed in {SEED_TRIES} meets '{case['expect']}'")


def expect_lines(case, result):
    status = result["status"]
    cfg = config_of(case)
    values = [
        result["word"],
        result["scores"][result["best"]],
        result["scores"][result["second"]],
        result["metric"],
        model.status_flags(status),
        model.config_word(cfg["cell_id"], cfg["lmax"], cfg["llr_shift"], cfg["threshold"]),
        len(result["decoded"]),
        0,
    ]
    return [f"{value:016x}" for value in values]


def channel_text(case):
    channel = case["channel"]
    if channel.get("noise_only"):
        return "noise only"
    parts = []
    if "snr_db" in channel:
        parts.append(f"{channel['snr_db']} dB")
    if channel.get("offset_us") is not None and "scs_khz" in channel:
        parts.append(f"{channel['offset_us']} us at {channel['scs_khz']} kHz")
    if channel.get("taps"):
        parts.append(f"second tap {channel['taps'][0]} us")
    if channel.get("decoy"):
        hypothesis, ratio, _ = channel["decoy"]
        parts.append(f"decoy {hypothesis} x{ratio}")
    strongest = max(abs(gain) for gain in channel.get("gains", (1,)))
    if strongest >= 2.0:
        parts.append(f"gain x{strongest:g}")
    if channel.get("data_gain") == 0.0:
        parts.append("no data")
    return ", ".join(parts)


COVERS = {
    "decoy": "best fails CRC, second passes",
    "decode": "decodes on the best hypothesis",
    "noise": "not detected",
    "crc_fail": "both hypotheses fail CRC",
    "wrap": "reported metric wraps past 4,095",
    "clip": "run sums and channel estimates saturate at both limits",
}


def write_catalog(rows):
    lines = [
        "Test cases",
        "==========",
        "",
        f"The cases are written by ``{GENERATOR}`` from the reference model. Each SSB is 576 lines of",
        "``tones.hex`` and eight lines of ``expect.hex``, and ``pbch_cases_pkg`` names its index. The",
        "SNR is per receive antenna at unit channel gain, and a decoy is a second DMRS of the given",
        "hypothesis at the given amplitude ratio to the true one. The seed is the noise seed the",
        "generator settled on.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - index",
        "     - name",
        "     - cell ID",
        "     - Lmax",
        "     - shift, threshold",
        "     - channel",
        "     - seed",
        "     - covers",
    ]
    for index, (case, seed, result) in enumerate(rows):
        covers = COVERS[case["expect"]]
        if case["expect"] == "decode":
            covers += f", index {case['ssb_index']}, half-frame {case['half_frame']}"
        lines += [
            f"   * - {index}",
            f"     - ``{case['name']}``",
            f"     - {case['cell_id']} (mod 4 = {case['cell_id'] % 4})",
            f"     - {model.lmax_value(case['lmax'])}",
            f"     - {case['shift']}, {case['threshold']}",
            f"     - {channel_text(case)}",
            f"     - {seed}",
            f"     - {covers}",
        ]
    lines.append("")
    return "\n".join(lines)


def write_package(rows):
    decode = model.decode_schedule(PE)
    lines = [
        f"// generated by {GENERATOR}",
        "package pbch_cases_pkg;",
        "",
        f"  localparam int NUM_SSB = {len(rows)};",
        f"  localparam int PE_PER_PATH_MODEL = {PE};",
        "",
    ]
    for index, (case, _, _) in enumerate(rows):
        lines.append(f"  localparam int {case['name']} = {index};")
    workload = [index for index, (case, _, _) in enumerate(rows) if case["expect"] == "decoy"]
    lines += [
        "",
        "  // workload SSBs are consecutive",
        f"  localparam int WORKLOAD_FIRST = {workload[0]};",
        f"  localparam int WORKLOAD_COUNT = {len(workload)};",
        "",
        "  // schedule figures at PE_PER_PATH_MODEL",
        f"  localparam int DECODE_CYCLES_MODEL = {decode};",
        f"  localparam int IDLE_LATENCY_MODEL = {model.ssb_latency(PE, 2)};",
        f"  localparam int RESULT_INTERVAL_MODEL = {2 * (decode + model.TRACEBACK_CRC_CYCLES)};",
        "",
        "endpackage",
        "",
    ]
    return "\n".join(lines)


def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


EXPECT_FIELDS = ("result", "best score", "second score", "metric", "status flags", "config", "decodes", "reserved")


def check(tones_path, expect_path):
    """Decodes every SSB of tones_path with its expect_path config and lists the differences."""
    tones = read_hex(tones_path)
    expect = read_hex(expect_path)
    errors = []
    if len(expect) % 8 or len(tones) < len(expect) // 8 * model.SSB_TONES or not expect:
        return [f"{expect_path}: {len(expect)} expect lines do not match {len(tones)} tones"]
    for index in range(len(expect) // 8):
        lines = expect[8 * index:8 * index + 8]
        word = lines[5]
        cfg = dict(cell_id=word & 0x3FF, lmax=(word >> 10) & 3, llr_shift=(word >> 12) & 0x1F,
                   threshold=(word >> 17) & 0xFFFF)
        result = model.decode_ssb(tones[model.SSB_TONES * index:model.SSB_TONES * (index + 1)], cfg, PE)
        case = dict(cell_id=cfg["cell_id"], lmax=cfg["lmax"], shift=cfg["llr_shift"], threshold=cfg["threshold"])
        for field, got, want in zip(EXPECT_FIELDS, [int(x, 16) for x in expect_lines(case, result)], lines):
            if got != want:
                errors.append(f"SSB {index} {field}: model {got:016x}, file {want:016x}")
    return errors


def write_bad_expect(first_lines):
    # SSB 0 with the crc_ok bit of its result word flipped, for the check's own test
    lines = list(first_lines)
    lines[0] = f"{int(lines[0], 16) ^ (1 << 59):016x}"
    with open(os.path.join(OUT, "bad_expect.hex"), "w") as handle:
        handle.write(f"// generated by {GENERATOR}, result word of SSB 0 corrupted\n")
        handle.writelines(line + "\n" for line in lines)


def main():
    global OUT
    if sys.argv[1:2] == ["--out"]:
        OUT = sys.argv[2]
        del sys.argv[1:3]
    if sys.argv[1:2] == ["--check"]:
        paths = sys.argv[2:] or [os.path.join(OUT, "tones.hex"), os.path.join(OUT, "expect.hex")]
        errors = check(*paths)
        for error in errors:
            print(error)
        print("CHECK FAIL" if errors else "CHECK PASS")
        return 1 if errors else 0

    os.makedirs(OUT, exist_ok=True)
    rows = []
    tone_sets = []
    for case in CASES:
        seed, tones, result = build(case)
        rows.append((case, seed, result))
        tone_sets.append(tones)
        print(f"{case['name']:20s} seed {seed:5d} best {result['best']} second {result['second']} "
              f"decoded {len(result['decoded'])} crc {int(result['crc_ok'])} metric {result['metric']}")

    with open(os.path.join(OUT, "tones.hex"), "w") as handle:
        handle.write(f"// generated by {GENERATOR}\n")
        for (case, _, _), tones in zip(rows, tone_sets):
            handle.write(f"// {case['name']}\n")
            handle.writelines(f"{tone:016x}\n" for tone in tones)
    with open(os.path.join(OUT, "expect.hex"), "w") as handle:
        handle.write(f"// generated by {GENERATOR}\n")
        for case, _, result in rows:
            handle.write(f"// {case['name']}\n")
            handle.writelines(line + "\n" for line in expect_lines(case, result))
    write_bad_expect(expect_lines(rows[0][0], rows[0][2]))
    with open(os.path.join(OUT, "pbch_cases_pkg.sv"), "w") as handle:
        handle.write(write_package(rows))
    with open(os.path.join(OUT, "catalog.rst"), "w") as handle:
        handle.write(write_catalog(rows))


if __name__ == "__main__":
    sys.exit(main())
