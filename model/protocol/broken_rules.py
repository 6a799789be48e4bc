#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent

# model, name, text of the rule, text that breaks it (a name may take several edits)
BROKEN = [
    ("ebu_message", "victim among reserved ways",
     "return !ways[w].lock & isundefined(ways[w].owner) & !reported_on(w);",
     "return !ways[w].lock & !reported_on(w);"),
    ("ebu_message", "victim with a report outstanding",
     "return !ways[w].lock & isundefined(ways[w].owner) & !reported_on(w);",
     "return !ways[w].lock & isundefined(ways[w].owner);"),
    ("ebu_message", "replay applied in every partition",
     "    command.sample := s;\n    command.mask := samples[s].mask;\n",
     "    command.sample := s;\n    for p: Part do\n      command.mask[p] := true;\n    end;\n"),
    ("ebu_message", "drain credit back at the first pooled beats",
     "  out_beats[0] := out_beats[0] - VECTOR_BEATS;\nend;",
     "  out_beats[0] := out_beats[0] - VECTOR_BEATS;\n  credits := credits + 1;\nend;"),
    ("ebu_message", "drain credit back at the first pooled beats",
     "  out_beats[1] := out_beats[1] - VECTOR_BEATS;\n  credits := credits + 1;\n",
     "  out_beats[1] := out_beats[1] - VECTOR_BEATS;\n"),
    ("ebu_message", "sweep before the miss queue is empty",
     "  & (forall s: Slot do !entered(s) end)\n  & (forall e: Entry do entries[e].state = E_FREE end)\n",
     ""),
    ("ebu_pipeline", "install takes the tag port from a lookup",
     "  port_busy := look.active & look.stage = 2;",
     "  port_busy := false;"),
    ("ebu_pipeline", "install takes the tag port from a lookup",
     "  if look.active & look.stage = 2 then\n    look.words := tags;\n    look.stage := 3;\n",
     "  if look.active & look.stage = 2 then\n    if !port_busy then\n      look.words := tags;\n      look.stage := 3;\n    end;\n"),
    ("ebu_pipeline", "victim among reserved ways",
     "return !lock & !reserved(w) & !reported_on(w);",
     "return !lock & !reported_on(w);"),
    ("ebu_pipeline", "victim with a report outstanding",
     "return !lock & !reserved(w) & !reported_on(w);",
     "return !lock & !reserved(w);"),
    ("ebu_pipeline", "victim lookup enters in the cycle of a compare",
     "  elsif open & victim_wanted() then",
     "  elsif !look.active & victim_wanted() then"),
]


def run(model, name, edits, build, threads, seconds):
    text = (HERE / f"{model}.m").read_text()
    for old, new in edits:
        if text.count(old) != 1:
            return f"rule text not found once in {model}.m"
        text = text.replace(old, new)
    slug = name.replace(" ", "_")
    source = build / f"{model}_{slug}.m"
    source.write_text(text)
    checker = build / f"{model}_{slug}"
    subprocess.run(["rumur", "--threads", str(threads), "--output", f"{checker}.c", str(source)],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["cc", "-std=c11", "-O2", "-mcx16", "-o", str(checker), f"{checker}.c", "-lpthread"],
                   check=True, stderr=subprocess.DEVNULL)
    try:
        result = subprocess.run([str(checker)], capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        return "no error found in time"
    log = result.stdout + result.stderr
    (build / f"{model}_{slug}.log").write_text(log)
    if "error trace for" not in log:
        return "no error found"
    lines = log.splitlines()
    start = next(i for i, line in enumerate(lines) if "error trace for" in line)
    found = next(line.strip() for line in lines[start + 1:] if line.strip())
    return "caught: " + found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seconds", type=int, default=300)
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    cases = {}
    for model, name, old, new in BROKEN:
        cases.setdefault((model, name), []).append((old, new))

    missed = 0
    for (model, name), edits in cases.items():
        outcome = run(model, name, edits, build, args.threads, args.seconds)
        print(f"{model:13} {name:45} {outcome}")
        if not outcome.startswith("caught"):
            missed += 1
    if missed:
        print(f"broken rules: {missed} not caught")
        sys.exit(1)


if __name__ == "__main__":
    main()
