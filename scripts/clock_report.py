#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys

SESSION = r"""
source {config}
set_thread_count {threads}
read_lefs
read_def {def_file}
foreach lib [corner_libraries {speed}] {{
  read_liberty $lib
}}

# limits on clock slew, as the constraints set them
set clock_path_limits {{}}
rename set_max_transition constraint_set_max_transition
proc set_max_transition {{args}} {{
  if {{[lsearch -exact $args -clock_path] >= 0}} {{
    set value ""
    set objects {{}}
    foreach arg $args {{
      if {{[string match -* $arg]}} {{
        continue
      }} elseif {{$value eq ""}} {{
        set value $arg
      }} else {{
        lappend objects {{*}}$arg
      }}
    }}
    foreach object $objects {{
      lappend ::clock_path_limits [get_name $object] $value
    }}
  }}
  uplevel 1 [list constraint_set_max_transition {{*}}$args]
}}

set ::clock_tree_built 1
foreach sdc {{{sdc_files}}} {{
  read_sdc $sdc
}}
read_spef {spef}

sta::redirect_string_begin
report_clock_skew -digits 4
set skew_text [sta::redirect_string_end]
set skews [dict create]
foreach line [split $skew_text "\n"] {{
  if {{[regexp {{^Clock (\S+)}} $line -> current]}} {{
    dict set skews $current 0.0
  }} elseif {{[regexp {{^\s*(-?[0-9.]+) (source latency|target latency|CRPR)}} $line -> value]}} {{
    dict set skews $current [expr {{[dict get $skews $current] + $value}}]
  }}
}}

foreach clock [all_clocks] {{
  set name [get_name $clock]
  set limit ""
  foreach {{limited value}} $clock_path_limits {{
    if {{$limited eq $name && ($limit eq "" || $value < $limit)}} {{
      set limit $value
    }}
  }}
  set sinks [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {{
    dict set sinks [get_full_name $pin] $pin
  }}

  # the tree from the clock source through buffers, inverters and gates to the registers
  set tree [dict create]
  set nets {{}}
  foreach source [get_property $clock sources] {{
    set source_name [get_full_name $source]
    dict set tree $source_name $source
    # a port's net carries the port's name
    if {{[get_ports -quiet $source_name] ne ""}} {{
      lappend nets {{*}}[get_nets -quiet $source_name]
    }} else {{
      lappend nets {{*}}[get_nets -quiet -of_objects $source]
    }}
  }}
  set seen [dict create]
  while {{[llength $nets] > 0}} {{
    set next {{}}
    foreach net $nets {{
      set net_name [get_full_name $net]
      if {{$net eq "NULL" || [dict exists $seen $net_name]}} {{
        continue
      }}
      dict set seen $net_name 1
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {{
        set load_name [get_full_name $load]
        dict set tree $load_name $load
        if {{[dict exists $sinks $load_name]}} {{
          continue
        }}
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {{
          dict set tree [get_full_name $output] $output
          lappend next {{*}}[get_nets -quiet -of_objects $output]
        }}
      }}
    }}
    set nets $next
  }}

  set count 0
  set least ""
  set most ""
  set total 0.0
  # the registers that the clock tree stage clocks late, against the clock's other registers
  set late {{}}
  set others {{}}
  dict for {{pin_name pin}} $sinks {{
    set arrival [get_property $pin arrival_max_rise]
    if {{$arrival eq "" || $arrival > 1e20}} {{
      continue
    }}
    if {{[llength $::late_registers]}} {{
      set cell [string map {{\\ {{}}}} [get_full_name [get_cells -of_objects $pin]]]
      set member 0
      foreach pattern $::late_registers {{
        if {{[string match $pattern $cell]}} {{
          set member 1
        }}
      }}
      if {{$member}} {{
        lappend late $arrival
      }} else {{
        lappend others $arrival
      }}
    }}
    incr count
    set total [expr {{$total + $arrival}}]
    if {{$least eq "" || $arrival < $least}} {{
      set least $arrival
    }}
    if {{$most eq "" || $arrival > $most}} {{
      set most $arrival
    }}
  }}
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  dict for {{pin_name pin}} $tree {{
    set slew [get_property $pin slew_max]
    if {{$slew eq ""}} {{
      continue
    }}
    if {{$slew > $worst_slew}} {{
      set worst_slew $slew
      set worst_pin $pin_name
    }}
    if {{$limit ne "" && $slew > $limit}} {{
      incr over
      puts "OVER\t$name\t$pin_name\t$slew\t$limit"
    }}
  }}
  if {{$count == 0}} {{
    puts "CLOCK\t$name\t0\t-\t-\t-\t-\t$worst_slew\t$worst_pin\t[dict size $tree]\t$limit\t$over"
    continue
  }}
  set skew [expr {{[dict exists $skews $name] ? [dict get $skews $name] : "-"}}]
  puts "CLOCK\t$name\t$count\t$least\t[expr {{$total / $count}}]\t$most\t$skew\t$worst_slew\t$worst_pin\t[dict size $tree]\t$limit\t$over"

  if {{[llength $::late_registers] == 0}} {{
    continue
  }}
  if {{[llength $late] == 0}} {{
    puts "GROUP\tlate\t$name\t0\t-\t-\t-\t-"
    continue
  }}
  set others_mean [expr {{[llength $others] ? [tcl::mathop::+ {{*}}$others] / [llength $others] : "-"}}]
  puts "GROUP\tlate\t$name\t[llength $late]\t[tcl::mathfunc::min {{*}}$late]\t[expr {{[tcl::mathop::+ {{*}}$late] / [llength $late]}}]\t[tcl::mathfunc::max {{*}}$late]\t$others_mean"
}}
"""


def run_session(timer, config, def_file, spef, speed, sdc_files, threads, work, tag):
    script = work / f"clock_{tag}.tcl"
    log = work / f"clock_{tag}.log"
    script.write_text(SESSION.format(config=config, threads=threads, def_file=def_file, speed=speed,
                                     sdc_files=" ".join(sdc_files), spef=spef))
    with open(log, "w") as out:
        status = subprocess.run([timer, "-no_init", "-exit", str(script)], stdout=out, stderr=subprocess.STDOUT).returncode
    clocks = []
    overs = []
    members = []
    for line in log.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "CLOCK" and len(fields) == 12:
            clocks.append(fields[1:])
        elif fields[0] == "OVER" and len(fields) == 5:
            overs.append(fields[1:])
        elif fields[0] == "GROUP" and len(fields) == 8:
            members.append(fields[1:])
    return status, clocks, overs, members, log


def number(text, scale=1.0, digits=3):
    try:
        return f"{float(text) * scale:.{digits}f}"
    except ValueError:
        return text or "-"


def main():
    parser = argparse.ArgumentParser(description="Skew, insertion delay and clock slew of the routed design, per mode and corner.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE",
                        help="constraints of a mode; a mode may be named more than once")
    parser.add_argument("--corner", action="append", default=None, help="slow or fast; default both")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modes = {}
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        if not path:
            parser.error(f"--sdc {entry}: give MODE=FILE")
        modes.setdefault(mode, []).append(str(pathlib.Path(path).resolve()))
    corners = args.corner or ["slow", "fast"]
    for path in [args.def_file, args.spef, args.config] + [p for files in modes.values() for p in files]:
        if not os.path.exists(path):
            sys.exit(f"clock report: {path} does not exist")

    out = pathlib.Path(args.out)
    work = out.parent / "clock_report"
    work.mkdir(parents=True, exist_ok=True)
    config = pathlib.Path(args.config).resolve()
    def_file = pathlib.Path(args.def_file).resolve()
    spef = pathlib.Path(args.spef).resolve()

    sessions = [(mode, corner) for mode in modes for corner in corners]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, args.timer, config, def_file, spef, corner, modes[mode],
                               args.threads, work, f"{mode}_{corner}"): (mode, corner) for mode, corner in sessions}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    lines = []
    failures = []
    header = (f"{'mode':<7} {'corner':<6} {'clock':<10} {'sinks':>6} {'latency min':>11} {'mean':>7} {'max':>7} "
              f"{'spread':>7} {'skew':>7} {'slew max':>9} {'limit':>6} {'over':>5}  worst slew at")
    lines.append("Times are in ns. Latency is the late arrival at the register clock pins, and spread is its range.")
    lines.append("Skew is that of the timer's worst launch and capture pair, without uncertainty. Slew is the worst")
    lines.append("over every pin of the tree.")
    lines.append("")
    lines.append(header)
    for mode, corner in sessions:
        status, clocks, overs, members, log = results[(mode, corner)]
        if status != 0 or not clocks:
            failures.append(f"{mode} {corner}: the timer failed or reported no clock, see {log}")
            continue
        for name, count, least, mean, most, skew, slew, slew_pin, tree_pins, limit, over in clocks:
            spread = "-" if least == "-" else f"{float(most) - float(least):.3f}"
            lines.append(f"{mode:<7} {corner:<6} {name:<10} {count:>6} {number(least):>11} {number(mean):>7} "
                         f"{number(most):>7} {spread:>7} {number(skew):>7} {number(slew):>9} "
                         f"{number(limit) if limit else '-':>6} {over:>5}  {slew_pin}")
            if int(count) == 0:
                failures.append(f"{mode} {corner}: clock {name} reaches no register")
        for name, count, *rest in clocks:
            mine = sorted((o for o in overs if o[0] == name), key=lambda o: -float(o[2]))
            if mine:
                failures.append(f"{mode} {corner}: clock {name} over its slew limit of {float(mine[0][3]):.3f} ns "
                                f"at {len(mine)} pins, the worst:")
                failures.extend(f"  {pin} {float(slew):.3f} ns" for _, pin, slew, _ in mine[:10])
    if any(results[session][3] for session in sessions):
        lines.append("")
        lines.append("The late group's arrival at its register clock pins, and its offset from the mean of the clock's")
        lines.append("other registers.")
        lines.append("")
        lines.append(f"{'mode':<7} {'corner':<6} {'group':<10} {'clock':<10} {'sinks':>6} {'min':>7} {'mean':>7} "
                     f"{'max':>7} {'others':>7} {'offset':>7}")
        for mode, corner in sessions:
            found = {}
            for group, clock, count, least, mean, most, others in results[(mode, corner)][3]:
                found[group] = found.get(group, 0) + int(count)
                if int(count) == 0:
                    continue
                offset = "-" if others == "-" else f"{float(mean) - float(others):.3f}"
                lines.append(f"{mode:<7} {corner:<6} {group:<10} {clock:<10} {count:>6} {number(least):>7} "
                             f"{number(mean):>7} {number(most):>7} {number(others):>7} {offset:>7}")
            failures.extend(f"{mode} {corner}: the {name} group holds no clocked register" for name, n in found.items() if n == 0)
    limited = [c for (mode, corner) in sessions for c in results[(mode, corner)][1] if c[9]]
    lines.append("")
    if not limited:
        lines.append("no mode sets set_max_transition -clock_path, so clock slew is reported and not judged")
    lines.extend(failures)
    lines.append("clock report: " + ("FAIL" if failures else "PASS"))
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
