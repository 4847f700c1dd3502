#!/usr/bin/env bash
# One ORFS stage of one level: orfs.sh LEVEL STAGE
# Seeds ORFS's results folder from the previous stage's saved database, runs
# the stage's do- targets and saves its database under build/LEVEL/.
set -euo pipefail

# The whole script is read before it runs, so that an edit to it cannot
# change a stage that is already running.
main() {
level=$1
stage=$2
root=$SLC_ROOT
build=${SLC_BUILD:-$root/build/$level}
work=$build/orfs
results=$work/results/asap7/$level/base
reports=$work/reports/asap7/$level/base
mkdir -p "$results" "$build"

orfs() {
  make -j1 --no-print-directory -C "$FLOW_HOME" \
    DESIGN_CONFIG="$root/flow/$level/config.mk" \
    WORK_HOME="$work" \
    NUM_CORES="$NUM_CORES" \
    DONT_USE_CELLS="$1" \
    "${@:2}"
}

case $stage in
  synth)
    rm -f "$results"/1_* "$results"/clock_period.txt
    orfs "$DONT_USE_SYNTH" do-yosys-canonicalize do-yosys do-1_synth
    cp "$results/1_2_yosys.v" "$build/synth.v"
    cp "$results/1_synth.odb" "$build/synth.odb"
    cp "$results/1_synth.sdc" "$build/synth.sdc"
    cp "$reports/synth_stat.txt" "$build/"
    summary=$("$PYTHON_EXE" "$root/flow/common/synth_stat.py" "$reports/synth_stat.json" "$build/synth_stat.json")
    rtl=$(cd "$root" && cat $SLC_RTL_FILES | sha256sum | cut -c1-12)
    echo "$level synth (RTL $rtl): $summary"
    echo "$(date -u +%Y-%m-%dT%H:%M:%SZ) rtl $rtl $summary" >> "$build/synth_cells.log"
    ;;
  floorplan)
    cp "$build/synth.odb" "$results/1_synth.odb"
    cp "$build/synth.sdc" "$results/1_synth.sdc"
    rm -f "$results"/2_*
    orfs "$DONT_USE_LAYOUT" do-floorplan
    cp "$results/2_floorplan.odb" "$build/floorplan.odb"
    cp "$results/2_floorplan.sdc" "$build/floorplan.sdc"
    ;;
  place)
    cp "$build/floorplan.odb" "$results/2_floorplan.odb"
    cp "$build/floorplan.sdc" "$results/2_floorplan.sdc"
    rm -f "$results"/3_*
    orfs "$DONT_USE_LAYOUT" do-place
    cp "$results/3_place.odb" "$build/place.odb"
    cp "$results/3_place.sdc" "$build/place.sdc"
    ;;
  cts)
    cp "$build/place.odb" "$results/3_place.odb"
    cp "$build/place.sdc" "$results/3_place.sdc"
    rm -f "$results"/4_*
    orfs "$DONT_USE_LAYOUT" do-cts
    cp "$results/4_cts.odb" "$build/cts.odb"
    cp "$results/4_cts.sdc" "$build/cts.sdc"
    ;;
  grt)
    cp "$build/cts.odb" "$results/4_cts.odb"
    cp "$build/cts.sdc" "$results/4_cts.sdc"
    rm -f "$results"/5_* "$results/route.guide"
    orfs "$DONT_USE_LAYOUT" do-5_1_grt
    cp "$results/5_1_grt.odb" "$build/grt.odb"
    cp "$results/5_1_grt.sdc" "$build/grt.sdc"
    cp "$results/route.guide" "$build/route.guide"
    ;;
  route)
    cp "$build/grt.odb" "$results/5_1_grt.odb"
    cp "$build/grt.sdc" "$results/5_1_grt.sdc"
    cp "$build/route.guide" "$results/route.guide"
    rm -f "$results"/5_2_* "$results"/5_3_* "$results"/5_route.*
    # The V1 cut spacing of the DRC deck for the router (flow/scripts/v1_rule.tcl)
    export PRE_DETAIL_ROUTE_TCL="$root/flow/scripts/v1_rule.tcl"
    orfs "$DONT_USE_LAYOUT" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
    cp "$results/5_route.odb" "$build/route.odb"
    cp "$results/5_route.sdc" "$build/route.sdc"
    ;;
  eco)
    # Extraction has a session of its own: the router misreads extracted wires.
    # Two rounds, each on the extraction of the one before: in the rebuilt
    # slice of run slc_slice_route_6 a driver that the first round stepped up
    # moved, its 98-load scan-enable net was rerouted, and eight clock-gate
    # SE pins read 327 ps after routing where the repair had measured 291 ps.
    for round in 1 2; do
      from=eco
      if [ "$round" = 1 ]; then
        from=route
      fi
      cp "$build/$from.odb" "$results/5_route.odb"
      cp "$build/$from.sdc" "$results/5_route.sdc"
      rm -f "$results"/5_4_eco*
      for step in extract repair; do
        orfs "$DONT_USE_LAYOUT" run RUN_SCRIPT="$root/flow/scripts/eco.tcl" \
          RUN_LOG_NAME_STEM="5_4_eco_${round}_$step" SLC_ECO_STEP=$step
      done
      cp "$results/5_4_eco.odb" "$build/eco.odb"
      cp "$results/5_4_eco.sdc" "$build/eco.sdc"
    done
    ;;
  top_eco)
    # The top's ECO (flow/slc_top/eco.tcl), in the same two sessions, in
    # three rounds or more: each repairs on the extraction of the one before,
    # since the repair reads stale wires for every net that it changes. Run
    # slc_top_route_5 needed the third to close. From the third on, another
    # round follows while the last one left a negative worst slack on its new
    # extraction (5_4_eco.slack), up to five: the third round of run
    # slc_top_route_8 left one endpoint at -0.87 ps.
    # SLC_ECO_ROUNDS="2 3" resumes from a saved eco.odb and runs exactly
    # the rounds named.
    for round in ${SLC_ECO_ROUNDS:-1 2 3 4 5}; do
      from=eco
      if [ "$round" = 1 ]; then
        from=route
      fi
      cp "$build/$from.odb" "$results/5_route.odb"
      cp "$build/$from.sdc" "$results/5_route.sdc"
      rm -f "$results"/5_4_eco*
      for step in extract repair; do
        stem="5_4_eco_${round}_$step"
        # A failed repair step runs again in a new session, up to three times,
        # while its log names something new: a pin that the detailed router
        # found without an access point (DRT-1231), whose neighbours' wires
        # are then taken up, or a net whose global route the resizer could
        # not walk (RSZ-0074), which is then held do-not-touch from the start
        # (flow/slc_top/eco.tcl). Any other failure stops the stage.
        pins=${SLC_ECO_ACCESS_PINS:-}
        nets=${SLC_ECO_HELD_NETS:-}
        attempt=0
        log_stem=$stem
        until SLC_ECO_ACCESS_PINS="$pins" SLC_ECO_HELD_NETS="$nets" orfs "$DONT_USE_LAYOUT" run \
          RUN_SCRIPT="$root/flow/$level/eco.tcl" RUN_LOG_NAME_STEM="$log_stem" SLC_ECO_STEP=$step SLC_ECO_ROUND=$round; do
          log="$work/logs/asap7/$level/base/$log_stem.log"
          new_pins=$(grep -o 'Pin [^ ]* does not have access point' "$log" | cut -d' ' -f2 | sort -u || true)
          new_nets=$(grep -o "RSZ-0074\] .* net '[^']*'" "$log" | sed "s/.* net '\([^']*\)'.*/\1/" | sort -u || true)
          grown=0
          for pin in $new_pins; do
            case " $pins " in *" $pin "*) ;; *) pins="$pins $pin"; grown=1 ;; esac
          done
          for net in $new_nets; do
            case " $nets " in *" $net "*) ;; *) nets="$nets $net"; grown=1 ;; esac
          done
          attempt=$((attempt + 1))
          if [ "$step" != repair ] || [ "$grown" = 0 ] || [ "$attempt" -gt 3 ]; then
            exit 1
          fi
          echo "top_eco: round $round: the repair step again; pins without an access point:${pins:- none}; nets held:${nets:- none}"
          log_stem="${stem}_again$attempt"
        done
      done
      cp "$results/5_4_eco.odb" "$build/eco.odb"
      cp "$results/5_4_eco.sdc" "$build/eco.sdc"
      test -s "$results/5_4_eco.slack" || { echo "top_eco: round $round wrote no verdict" >&2; exit 1; }
      echo "top_eco: round $round: $(cat "$results/5_4_eco.slack")"
      if [ -z "${SLC_ECO_ROUNDS:-}" ] && [ "$round" -ge 3 ] && grep -q '^met ' "$results/5_4_eco.slack"; then
        break
      fi
    done
    ;;
  revision_b)
    # The no-promote change (flow/eco/LEVEL.tcl) on revision A's database
    # before its final stage, from the build folder SLC_FROM
    from=$SLC_FROM
    cp "$from/eco.odb" "$results/5_route.odb"
    cp "$from/eco.sdc" "$results/5_route.sdc"
    cp "$from/route.guide" "$results/route.guide"
    rm -f "$results"/5_4_eco* "$results"/6_*
    orfs "$DONT_USE_LAYOUT" run RUN_SCRIPT="$root/flow/eco/$level.tcl" RUN_LOG_NAME_STEM="5_4_revision_b"
    cp "$results/5_4_eco.odb" "$build/eco.odb"
    cp "$results/5_4_eco.sdc" "$build/eco.sdc"
    ;;
  revision_b_netlist)
    # The same change written into revision A's synthesized netlist, as the
    # reference that sign-off proves revision B's layout against
    orfs "$DONT_USE_LAYOUT" run RUN_SCRIPT="$root/flow/eco/$level.tcl" RUN_LOG_NAME_STEM="1_revision_b_netlist" \
      SLC_ECO_NETLIST="$SLC_FROM/synth.v" SLC_ECO_OUT="$build/synth.odb"
    ODB="$build/synth.odb" NETLIST="$build/synth.v" openroad -no_init -exit "$root/flow/slc_top/write_netlist.tcl"
    ;;
  top_revision_b)
    # The no-promote change (flow/eco/slc_top.tcl) on revision A's database
    # before its final stage, from the build folder SLC_FROM, relinked to
    # revision B's slice abstract (SLC_SLICE_VIEWS) first
    from=$SLC_FROM
    cp "$from/eco.odb" "$results/5_route.odb"
    cp "$from/eco.sdc" "$results/5_route.sdc"
    cp "$from/route.guide" "$results/route.guide"
    rm -f "$results"/5_4_eco* "$results"/6_*
    for step in def db; do
      orfs "$DONT_USE_LAYOUT" run RUN_SCRIPT="$root/flow/eco/relink.tcl" \
        RUN_LOG_NAME_STEM="5_4_relink_$step" SLC_RELINK_STEP=$step
    done
    orfs "$DONT_USE_LAYOUT" run RUN_SCRIPT="$root/flow/eco/$level.tcl" RUN_LOG_NAME_STEM="5_4_revision_b"
    cp "$results/5_4_eco.odb" "$build/eco.odb"
    cp "$results/5_4_eco.sdc" "$build/eco.sdc"
    ;;
  final)
    # The slice's final stage starts from its ECO (SLC_FINAL_FROM=eco)
    from=${SLC_FINAL_FROM:-route}
    cp "$build/$from.odb" "$results/5_route.odb"
    cp "$build/$from.sdc" "$results/5_route.sdc"
    rm -f "$results"/6_*
    orfs "$DONT_USE_LAYOUT" do-finish
    orfs "$DONT_USE_LAYOUT" do-gds
    for kind in odb gds v def sdc spef; do
      cp "$results/6_final.$kind" "$build/final.$kind"
    done
    ;;
  views)
    # One session a corner: with several loaded, every view would get the
    # slow corner's clock-to-output.
    rm -rf "$build/views"
    mkdir -p "$build/views"
    for corner in slow fast typical; do
      orfs "$DONT_USE_LAYOUT" run RUN_SCRIPT="$root/flow/scripts/write_views.tcl" \
        RUN_LOG_NAME_STEM="7_views_$corner" SLC_VIEW_CORNER="$corner" SLC_VIEWS="$build/views"
    done
    cp "$build/final.gds" "$build/views/$level.gds"
    cp "$build/final.v" "$build/views/$level.v"
    ;;
  *)
    echo "orfs.sh: unknown stage $stage" >&2
    exit 2
    ;;
esac
}

# exit on the same line: bash reads on from this file after main returns,
# and an edit to it while a stage runs would otherwise be run as well
main "$@"; exit
