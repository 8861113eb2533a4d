#!/bin/bash
set -u -o pipefail
cd "$(dirname "$0")/.."

release=${RELEASE:?}
format=${ARCHIVE_FORMAT:-odb}
flow=${FLOW_BUILD:-build/flow}
views=${VIEWS:-build/views}
folder=${ARCHIVE_DIR:-release}
work=${ARCHIVE_WORK:-build/archive}
reference=${ARCHIVE_REFERENCE:-$flow/6_final.odb}
threads=${ARCHIVE_THREADS:-2}
part_bytes=${ARCHIVE_PART_BYTES:-90000000}

stem=tmr-$release.$format.xz
manifest=$folder/tmr-$release.sha256

fail() {
    echo "archive: FAIL, $*"
    exit 1
}

# sha256, size, role and path of a file, as the manifest holds them, under another path if given
entry() {
    local role=$1
    local path=$2
    local shown=${3:-$2}
    local sum
    sum=$(sha256sum < "$path" | cut -d ' ' -f 1)
    if [ ${#sum} -ne 64 ]; then
        echo "archive: FAIL, cannot read $path" >&2
        return 1
    fi
    printf '%s %12d %-7s %s\n' "$sum" "$(stat -c %s "$path")" "$role" "$shown"
}

# the parts of an archive in the order that joins them, or the archive alone if it was not split
parts() {
    local base=$1
    if [ -e "$base" ]; then
        echo "$base"
    else
        compgen -G "$base.part*" | LC_ALL=C sort
    fi
}

lef_files() {
    echo 'source flow/setup.tcl; puts $lef_files' | tclsh
}

# sum and size on the manifest's line of a role and file name, or nothing
manifest_entry() {
    awk -v role="$1" -v name="$(basename "$2")" '$1 !~ /^#/ && $3 == role && $4 ~ ("(^|/)" name "$") {print $1, $2}' "$manifest"
}

# sum and size of a file
sum_size() {
    entry "$@" | awk '{print $1, $2}'
}

# the archive joined into $1 after its sums and sizes were compared with the manifest's
join_checked() {
    local joined=$1
    [ -s "$manifest" ] || fail "no manifest $manifest"
    local base=$folder/$stem
    local expected
    expected=$(manifest_entry archive "$base")
    [ -n "$expected" ] || fail "$manifest has no archive line for $base"
    local list
    list=$(parts "$base")
    [ -n "$list" ] || fail "neither $base nor its parts exist"
    local listed
    listed=$(awk '$1 !~ /^#/ && $3 == "part" {print $4}' "$manifest" | xargs -r -n 1 basename)
    if [ "$list" != "$base" ] || [ -n "$listed" ]; then
        [ "$(echo "$list" | xargs -r -n 1 basename)" = "$listed" ] \
            || fail "the parts on disk ($(echo $list)) are not the manifest's ($(echo $listed))"
        local part
        for part in $list; do
            [ "$(sum_size part "$part")" = "$(manifest_entry part "$part")" ] || fail "part $part differs from the manifest, refused"
        done
    fi
    mkdir -p "$(dirname "$joined")"
    cat $list > "$joined" || fail "cannot join $list"
    local found
    found=$(sum_size archive "$joined")
    if [ "$found" != "$expected" ]; then
        echo "archive: manifest $expected"
        echo "archive: joined   $found"
        rm -f "$joined"
        fail "SHA-256 or size of the joined archive differs from $manifest, refused"
    fi
    echo "archive: $base ($(echo $list | wc -w) file(s), $(stat -c %s "$joined") bytes) matches $manifest"
}

# the layout in the archive, unpacked into $1
unpack_checked() {
    local layout=$1
    join_checked "$layout.xz"
    xz -d -c "$layout.xz" > "$layout" || fail "xz cannot unpack $layout.xz"
    rm -f "$layout.xz"
    local wanted
    wanted=$(awk '$1 !~ /^#/ && $3 == "layout" {print $1, $2}' "$manifest")
    local found
    found=$(sum_size layout "$layout")
    [ "$found" = "$wanted" ] || fail "unpacked layout $found differs from the manifest's $wanted"
    echo "archive: unpacked $layout, $found as in the manifest"
}

# one kind of object per file, each sorted
dump() {
    local layout=$1
    local folder=$2
    rm -rf "$folder"
    local start=$SECONDS
    LAYOUT=$layout DUMP=$folder LEF_FILES="$(lef_files)" \
        openroad -python -no_splash -exit -threads 1 scripts/archive_layout.py > "$folder.log" 2>&1 \
        || { tail -20 "$folder.log"; fail "the dump of $layout stopped"; }
    grep -q "^archive: .* dumped" "$folder.log" || fail "the dump of $layout did not finish"
    local file
    for file in "$folder"/*.txt; do
        LC_ALL=C sort -S 1G --parallel="$threads" -o "$file" "$file" || fail "cannot sort $file"
    done
    echo "archive: $layout dumped in $((SECONDS - start)) s"
}

# every kind of both dumps compared line for line
compare() {
    local left=$1
    local right=$2
    local kinds
    kinds=$( (ls "$left"; ls "$right") | grep '\.txt$' | LC_ALL=C sort -u)
    local total=0
    local differing=0
    local kind
    for kind in $kinds; do
        local name=${kind%.txt}
        local count_left=0
        local count_right=0
        [ -e "$left/$kind" ] && count_left=$(wc -l < "$left/$kind")
        [ -e "$right/$kind" ] && count_right=$(wc -l < "$right/$kind")
        total=$((total + count_left))
        if [ -e "$left/$kind" ] && [ -e "$right/$kind" ] && cmp -s "$left/$kind" "$right/$kind"; then
            printf 'archive: %-16s %10d equal\n' "$name" "$count_left"
            continue
        fi
        differing=$((differing + 1))
        touch "$left/$kind" "$right/$kind"
        local only_left
        local only_right
        only_left=$(LC_ALL=C comm -23 "$left/$kind" "$right/$kind" | wc -l)
        only_right=$(LC_ALL=C comm -13 "$left/$kind" "$right/$kind" | wc -l)
        printf 'archive: %-16s %10d against %d, DIFFER: %d only in the archive, %d only in the release database\n' \
            "$name" "$count_left" "$count_right" "$only_left" "$only_right"
        LC_ALL=C comm -3 "$left/$kind" "$right/$kind" | head -n 6 | cut -c 1-160 \
            | sed -e 's/^\t/  release:  /' -e 't' -e 's/^/  archive:  /'
    done
    echo "archive: $total lines of $(echo $kinds | wc -w) kinds compared, $differing kinds differ"

    # a dump without these holds no routed layout
    local missing=""
    for kind in outline rows instances connections nets pins pin_shapes wires vias special blockages; do
        [ -s "$right/$kind.txt" ] || missing="$missing $kind"
    done
    if [ -n "$missing" ]; then
        echo "archive: the release database gave none of:$missing"
        return 1
    fi
    [ "$differing" -eq 0 ]
}

# the read-back of an archive compared with the release database
check() {
    local area=$1
    local layout=$area/tmr-$release.$format
    mkdir -p "$area"
    [ -s "$reference" ] || fail "no release database $reference"
    unpack_checked "$layout"
    dump "$layout" "$area/archive"
    rm -f "$layout"
    dump "$reference" "$area/release"
    compare "$area/archive" "$area/release" || fail "the archive does not read back as $reference"
    echo "archive: PASS, $folder/$stem reads back equal to $reference"
}

case ${1:-} in
pack)
    source=$flow/6_final.$format
    gds=$flow/6_final.gds
    for path in "$source" "$gds" "$views/tmr.lef"; do
        [ -s "$path" ] || fail "$path is missing"
    done
    # a release is archived once, from its own run
    if [ -e "$manifest" ] && [ "${ARCHIVE_REPLACE:-0}" != 1 ]; then
        fail "$manifest exists; set ARCHIVE_REPLACE=1 to archive release $release again from $flow"
    fi
    mkdir -p "$folder" "$work"
    rm -f "$folder/tmr-$release".*.xz "$folder/tmr-$release".*.xz.part* "$manifest"

    # compress
    start=$SECONDS
    xz -9 -T"$threads" -c "$source" > "$work/$stem" || fail "xz stopped on $source"
    echo "archive: $source, $(stat -c %s "$source") bytes, packed to $(stat -c %s "$work/$stem") bytes in $((SECONDS - start)) s"

    # parts that join by cat in the order of their names
    if [ "$(stat -c %s "$work/$stem")" -gt "$part_bytes" ]; then
        split -b "$part_bytes" -d -a 2 "$work/$stem" "$folder/$stem.part" || fail "cannot split $work/$stem"
    else
        cp "$work/$stem" "$folder/$stem"
    fi

    # manifest
    {
        echo "# generated by make archive with scripts/archive_layout.sh: sha256, bytes, role and path"
        echo "# openroad $(openroad -version 2>&1 | head -n 1 | tr -d ' '), $(xz --version | head -n 1)"
        entry archive "$work/$stem" "$folder/$stem" || exit 1
        if [ ! -e "$folder/$stem" ]; then
            for part in $(parts "$folder/$stem"); do
                entry part "$part" || exit 1
            done
        fi
        entry layout "$source" || exit 1
        entry gds "$gds" || exit 1
        for view in "$views"/*; do
            if [ -f "$view" ] && [ "$(basename "$view")" != views.stamp ]; then
                entry view "$view" || exit 1
            fi
        done
    } > "$manifest.part"
    mv "$manifest.part" "$manifest"
    rm -f "$work/$stem"
    cat "$manifest"
    ;;

check)
    check "$work/check"
    ;;

open)
    layout=$work/open/tmr-$release.$format
    database=$work/release.odb
    rm -f "$database"
    mkdir -p "$work/open"
    unpack_checked "$layout"
    if [ "$format" = odb ]; then
        mv "$layout" "$database"
    else
        LAYOUT=$layout DATABASE=$database LEF_FILES="$(lef_files)" \
            openroad -python -no_splash -exit -threads 1 scripts/archive_layout.py > "$work/open.log" 2>&1 \
            || { tail -20 "$work/open.log"; fail "cannot read $layout"; }
        rm -f "$layout"
    fi
    [ -s "$database" ] || fail "$database was not written"
    echo "archive: $database written from $folder/$stem, $(sum_size release "$database")"
    ;;

selftest)
    area=$work/selftest
    rm -rf "$area"
    mkdir -p "$area"
    missed=""

    # the committed archive's own layout is the reference of every check below, so that the
    # self-test reads the same in a build of every stage, whose final layout is a new one, as
    # on the archived layout
    own=$area/reference/tmr-$release.$format
    unpack_checked "$own"
    export ARCHIVE_REFERENCE=$own

    # the same archive with one byte changed, and the manifest with one digit of its sum changed
    base=$folder/$stem
    for fault in byte sum; do
        copy=$area/$fault/release
        mkdir -p "$copy"
        cp $(parts "$base") "$manifest" "$copy/"
        if [ "$fault" = byte ]; then
            target=$(parts "$copy/$stem" | tail -n 1)
            python3 -c 'import sys; f = open(sys.argv[1], "r+b"); f.seek(1000); b = f.read(1); f.seek(1000); f.write(bytes([b[0] ^ 0xff]))' "$target"
        else
            sed -E '/ archive /{s/^0/x/; s/^[1-9a-f]/0/; s/^x/1/}' "$manifest" > "$copy/$(basename "$manifest")"
        fi
        for action in check open; do
            ARCHIVE_DIR=$copy ARCHIVE_WORK=$area/$fault "$0" $action > "$area/$fault-$action.log" 2>&1
            status=$?
            if [ "$status" -ne 0 ] && grep -q "differs from .*refused" "$area/$fault-$action.log" \
                && [ ! -e "$area/$fault/release.odb" ]; then
                echo "archive-selftest: $action refused the changed $fault: $(grep -m 1 FAIL "$area/$fault-$action.log")"
            else
                echo "archive-selftest: $action did NOT refuse the changed $fault, exit $status"
                missed="$missed $fault-$action"
            fi
        done
    done

    # a copy that moves one cell and drops one routed segment, packed with its own manifest
    damaged=$area/damaged
    mkdir -p "$damaged/release"
    LAYOUT=$own DAMAGED=$damaged/damaged.$format LEF_FILES="$(lef_files)" \
        openroad -python -no_splash -exit -threads 1 scripts/archive_layout.py > "$damaged.log" 2>&1 \
        || { tail -20 "$damaged.log"; fail "cannot damage a copy of the archive"; }
    grep "^archive: damaged" "$damaged.log"
    xz -1 -T"$threads" -c "$damaged/damaged.$format" > "$damaged/release/$stem"
    {
        entry archive "$damaged/release/$stem"
        entry layout "$damaged/damaged.$format"
    } > "$damaged/release/tmr-$release.sha256"
    rm -f "$damaged/damaged.$format"
    ARCHIVE_DIR=$damaged/release ARCHIVE_WORK=$damaged "$0" check > "$damaged/check.log" 2>&1
    status=$?
    grep "^archive: \|^  " "$damaged/check.log"
    cell=$(sed -n 's/^archive: damaged instance \([^ ]*\) .*/\1/p' "$damaged.log")
    net=$(sed -n 's/^archive: damaged net \([^ ]*\) .*/\1/p' "$damaged.log")
    [ "$status" -ne 0 ] || missed="$missed passed"
    [ -n "$cell" ] && grep -q "instances .*DIFFER: 1 only in the archive, 1 only in the release" "$damaged/check.log" \
        && grep -qF "  archive:  $cell " "$damaged/check.log" || missed="$missed cell"
    [ -n "$net" ] && grep -q "wires .*DIFFER: 0 only in the archive, 1 only in the release" "$damaged/check.log" \
        && grep -qF "  release:  $net " "$damaged/check.log" || missed="$missed segment"
    rm -f "$own"
    if [ -z "$missed" ]; then
        echo "archive-selftest: PASS, the changed byte and the changed sum were refused by check and open, the moved cell and the missing segment were found"
    else
        echo "archive-selftest: FAIL, not caught:$missed"
        exit 1
    fi
    ;;

*)
    echo "usage: $0 pack|check|open|selftest"
    exit 2
    ;;
esac
