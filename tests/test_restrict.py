#!/usr/bin/env python3

import gzip
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "restrict_cells.py")
VTS = {"RVT": "R", "LVT": "L", "SLVT": "SL", "SRAM": "SRAM"}
FAMILIES = {"AO": ("211120", True), "INVBUF": ("220122", True), "OA": ("211120", True),
            "SEQ": ("220123", False), "SIMPLE": ("211120", True)}
CELLS = {
    "AO": [("AOI21x1", "comb"), ("AOI31xp33", "comb"), ("AO33x2", "comb")],
    "INVBUF": [("INVx1", "comb"), ("INVxp33", "comb"), ("BUFx2", "comb")],
    "OA": [("OAI331xp33", "comb"), ("OAI21x1", "comb")],
    "SEQ": [("DFFHQNx1", "ff"), ("DHLx1", "latch"), ("ICGx1", "icg")],
    "SIMPLE": [("NAND2xp5", "comb"), ("NAND2x1", "comb"), ("TIEHIx1", "comb")],
}
BODY = {
    "comb": '    area : 1;\n    pin (A) { direction : input; capacitance : 0.5; }\n'
            '    pin (Y) { direction : output; function : "!A"; }\n',
    "ff": '    area : 2;\n    ff (IQN,IQNN) {\n      clocked_on : "CLK";\n      next_state : "!D";\n    }\n'
          '    pin (D) { direction : input; }\n',
    "latch": '    area : 2;\n    latch (IQ,IQN) {\n      enable : "CLK";\n      data_in : "D";\n    }\n',
    "icg": '    area : 2;\n    clock_gating_integrated_cell : latch_posedge_precontrol;\n'
           '    statetable ("CLK ENA SE", "IQ") { \\\n      table : "L L L : - : L, \\\n'
           '               L H L : - : H";\n    }\n',
}


def liberty(name, cells, tag):
    text = [f"/* made-up library { '{' } for tests */", f"library ({name}) {{",
            '  time_unit : "1ps";', "  capacitive_load_unit (1,ff);"]
    for cell, kind in cells:
        text.append(f"  cell ({cell}_ASAP7_75t_{tag}) {{")
        text.append(BODY[kind].rstrip("\n"))
        text.append("  }")
    text.append("}")
    return "\n".join(text) + "\n"


def lef(tag, cells):
    names = [c for fam in cells.values() for c, _ in fam] + ["FILLERxp5", "TAPCELL", "DECAPx1"]
    out = ["VERSION 5.8 ;", "SITE asap7sc7p5t", " SIZE 0.054 BY 0.270 ;", "END asap7sc7p5t", ""]
    for n in names:
        m = f"{n}_ASAP7_75t_{tag}"
        out += [f"MACRO {m}", "  CLASS CORE ;", "  SIZE 0.216 BY 0.270 ;", f"END {m}", ""]
    out.append("END LIBRARY")
    return "\n".join(out) + "\n"


def make_kit(root, cells=CELLS):
    libdir = os.path.join(root, "lib", "NLDM")
    lefdir = os.path.join(root, "lef")
    os.makedirs(libdir)
    os.makedirs(lefdir)
    for fam, (date, gz) in FAMILIES.items():
        for vt, tag in VTS.items():
            for corner in ("SS", "TT", "FF"):
                base = f"asap7sc7p5t_{fam}_{vt}_{corner}_nldm_{date}"
                text = liberty(base, cells[fam], tag)
                if gz:
                    with gzip.open(os.path.join(libdir, base + ".lib.gz"), "wt") as f:
                        f.write(text)
                else:
                    with open(os.path.join(libdir, base + ".lib"), "w") as f:
                        f.write(text)
    for vt, tag in VTS.items():
        with open(os.path.join(lefdir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef"), "w") as f:
            f.write(lef(tag, cells))
    return libdir, lefdir


def run(kit, out):
    return subprocess.run([sys.executable, SCRIPT, "--kit", kit, "--out", out, "-j", "2"],
                          capture_output=True, text=True)


def main():
    results = []

    def check(name, ok, detail=""):
        results.append(ok)
        print(("ok   " if ok else "FAIL ") + name + ("" if ok else f": {detail}"))

    with tempfile.TemporaryDirectory() as tmp:
        kit = os.path.join(tmp, "kit")
        out = os.path.join(tmp, "out")
        libdir, lefdir = make_kit(kit)
        r = run(kit, out)
        check("restrict a good kit", r.returncode == 0, r.stdout + r.stderr)
        if r.returncode == 0:
            off = {}
            for line in open(os.path.join(out, "offlist.txt")):
                if not line.startswith("#"):
                    cell, rule = line.split()
                    off[cell] = rule
            want = {"AOI31xp33_ASAP7_75t_R": "fractional_drive,aoi_oai_3group",
                    "OAI331xp33_ASAP7_75t_L": "fractional_drive,aoi_oai_3group",
                    "INVxp33_ASAP7_75t_SRAM": "fractional_drive",
                    "NAND2xp5_ASAP7_75t_SL": "fractional_drive",
                    "DFFHQNx1_ASAP7_75t_SL": "slvt_sequential",
                    "DHLx1_ASAP7_75t_SL": "slvt_sequential",
                    "ICGx1_ASAP7_75t_SL": "slvt_sequential"}
            check("removed cells and their rules", all(off.get(c) == r for c, r in want.items()),
                  {c: off.get(c) for c in want})
            stay = ["AOI21x1_ASAP7_75t_R", "AO33x2_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_L",
                    "FILLERxp5_ASAP7_75t_SL", "INVx1_ASAP7_75t_SL", "TIEHIx1_ASAP7_75t_SL"]
            check("kept cells stay", not any(c in off for c in stay), [c for c in stay if c in off])
            check("4 'xp' cells x 4 Vt and 3 SLVT sequential cells removed", len(off) == 4 * 4 + 3, len(off))
            seq_sl = os.path.join(out, "asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib")
            check("no view for the emptied SLVT SEQ library", not os.path.exists(seq_sl))
            with gzip.open(os.path.join(out, "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz"), "rt") as f:
                text = f.read()
            check("Liberty lost the removed cell only",
                  "AOI31xp33" not in text and "AOI21x1_ASAP7_75t_R" in text and text.rstrip().endswith("}"))
            with open(os.path.join(out, "asap7sc7p5t_28_SL_1x_220121a.lef")) as f:
                text = f.read()
            check("LEF lost the removed macros only",
                  "MACRO DFFHQNx1_ASAP7_75t_SL" not in text and "MACRO FILLERxp5_ASAP7_75t_SL" in text
                  and "MACRO DFFHQNx1" not in text and text.rstrip().endswith("END LIBRARY"))
            r2 = run(kit, os.path.join(tmp, "out2"))
            same = all(open(os.path.join(out, n), "rb").read() == open(os.path.join(tmp, "out2", n), "rb").read()
                       for n in sorted(os.listdir(out)) if n != "summary.txt" and n != "manifest.json")
            check("a second run writes the same bytes", r2.returncode == 0 and same)

        # A damaged Liberty: a group that never closes.
        bad = os.path.join(libdir, "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")
        good = open(bad).read()
        with open(bad, "w") as f:
            f.write(good.rstrip().rstrip("}"))
        r = run(kit, os.path.join(tmp, "out3"))
        check("a damaged Liberty fails", r.returncode != 0 and "not closed" in r.stderr, r.stderr)
        with open(bad, "w") as f:
            f.write(good.replace('"CLK"', '"CLK', 1))
        r = run(kit, os.path.join(tmp, "out3"))
        check("an unterminated string fails", r.returncode != 0 and "unterminated" in r.stderr, r.stderr)
        with open(bad, "w") as f:
            f.write(good)

        # A damaged LEF: a MACRO without its END.
        badlef = os.path.join(lefdir, "asap7sc7p5t_28_L_1x_220121a.lef")
        good = open(badlef).read()
        with open(badlef, "w") as f:
            f.write(good.replace("END INVx1_ASAP7_75t_L\n", "", 1))
        r = run(kit, os.path.join(tmp, "out4"))
        check("a damaged LEF fails", r.returncode != 0 and "inside MACRO" in r.stderr, r.stderr)
        with open(badlef, "w") as f:
            f.write(good)

    # A kit in which one rule matches nothing: no AOI or OAI with a three-input group.
    with tempfile.TemporaryDirectory() as tmp:
        cells = dict(CELLS)
        cells["AO"] = [("AOI21x1", "comb"), ("AO33x2", "comb")]
        cells["OA"] = [("OAI21x1", "comb")]
        kit = os.path.join(tmp, "kit")
        make_kit(kit, cells)
        r = run(kit, os.path.join(tmp, "out"))
        check("a rule that matches no cell fails",
              r.returncode != 0 and "aoi_oai_3group match no cell" in r.stderr, r.stderr)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
