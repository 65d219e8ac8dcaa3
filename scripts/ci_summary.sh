#!/bin/sh
# Summary of jobs that ran side by side, each with NAME.log and NAME.status in one folder:
#   sh scripts/ci_summary.sh FOLDER NAME...
# Prints the last line of every log in the order given, then the whole log of every job that failed.
# A job with no status, a status other than 0, or a log that no name here accounts for fails the summary.
set -u
folder=$1
shift
failed=""

if [ $# -eq 0 ]; then
    echo "no job names given for $folder"
    exit 1
fi
twice=$(printf '%s\n' "$@" | sort | uniq -d)
if [ -n "$twice" ]; then
    echo "listed twice:" $twice
    exit 1
fi

# verdicts
for name in "$@"; do
    log=$folder/$name.log
    if [ ! -f "$log" ]; then
        echo "$name: did not run (no $log)"
        failed="$failed $name"
    elif [ ! -f "$folder/$name.status" ]; then
        echo "$name: did not finish (no exit status)"
        failed="$failed $name"
    else
        tail -n 1 "$log"
        [ "$(cat "$folder/$name.status")" = 0 ] || failed="$failed $name"
    fi
done

# logs that no name accounts for
for log in "$folder"/*.log; do
    [ -f "$log" ] || continue
    name=$(basename "$log" .log)
    case " $* " in
        *" $name "*) ;;
        *) echo "$name: ran, but is not in this summary's list"; failed="$failed $name" ;;
    esac
done

[ -z "$failed" ] && exit 0

for name in $failed; do
    echo
    echo "---- $name ($folder/$name.log)"
    cat "$folder/$name.log" 2>/dev/null
done
echo
echo "failed:$failed"
exit 1
