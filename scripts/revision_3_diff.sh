#!/usr/bin/env bash
# Revision 3's RTL and bench against release 1.3's patched copies. It passes at ee0b799, before the
# reset and crossing fixes; this tree's rtl/ holds those fixes, so it is no check of this tree.

set -euo pipefail

release=${RELEASE_1_3_COMMIT:-75a394c}
rtl=${REVISION_3_RTL:-rtl}
out=build/revision_3_diff

[ -f designs/pid_top.json ] || { echo "revision_3_diff: run from the repository root" >&2; exit 2; }
git cat-file -e "$release^{commit}" 2>/dev/null \
  || { echo "revision_3_diff: FAIL commit $release is not in this clone's history"; exit 1; }
rm -rf $out
mkdir -p $out/release_1_3 $out/revision_3

# patch release 1.3's tree as its eco-sources did
echo "revision_3_diff: release 1.3's rtl/ and tb/ from $release, with eco/rtl.patch and eco/bench.patch applied"
git archive $release rtl tb eco | tar -x -C $out/release_1_3
for patch in rtl.patch bench.patch; do
  patch -p1 --no-backup-if-mismatch --batch -s -d $out/release_1_3 < $out/release_1_3/eco/$patch
done

# copy this tree with the IDCODE version set back to 2
echo "revision_3_diff: this tree's rtl/ and tb/, with the IDCODE version set back to 2 in the copy"
cp -r $rtl $out/revision_3/rtl
cp -r tb $out/revision_3/tb
sed -i "s/assign version = 4'h3;/assign version = 4'h2;/" $out/revision_3/rtl/pid_idcode_fields.sv
grep -q "assign version = 4'h2;" $out/revision_3/rtl/pid_idcode_fields.sv \
  || { echo "revision_3_diff: FAIL no version 3 line in rtl/pid_idcode_fields.sv"; exit 1; }

# compare both folders
for folder in rtl tb; do
  if diff -ru $out/release_1_3/$folder $out/revision_3/$folder | sed 's/^\(---\|+++\) \([^\t]*\)\t.*/\1 \2/' > $out/$folder.diff \
      && [ ! -s $out/$folder.diff ]; then
    echo "revision_3_diff: $folder/ is line for line release 1.3's patched copy"
  else
    echo "revision_3_diff: $folder/ differs from release 1.3's patched copy in $(grep -c '^[-+][^-+]' $out/$folder.diff) lines:"
    sed 's|'$out'/||g' $out/$folder.diff
  fi
done
echo "revision_3_diff: diffs in $out"

# The RTL must be release 1.3's, whose final netlist sign-off proved equal to it; the bench may differ.
if [ -s $out/rtl.diff ]; then
  echo "revision_3_diff: FAIL rtl/ is not release 1.3's patched copy"
  exit 1
fi
echo "revision_3_diff: PASS"
