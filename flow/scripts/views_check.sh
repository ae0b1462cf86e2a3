#!/bin/bash
# Hand-off view check of venc
# Usage: flow/scripts/views_check.sh VIEW_DIR CHECK_DIR BLOCK_SLACK_DIR

view_dir=$1
check_dir=$2
block_dir=$3
if [ -z "$view_dir" ] || [ -z "$check_dir" ] || [ -z "$block_dir" ]; then
    echo "usage: $0 VIEW_DIR CHECK_DIR BLOCK_SLACK_DIR" >&2
    exit 2
fi
if [ -z "$PYTHON_EXE" ]; then
    echo "views_check: FAIL  PYTHON_EXE is not set, so the GDS cannot be read" >&2
    exit 1
fi
mkdir -p "$check_dir"
status=0

# Compare pins, ports and shapes across the LEF, GDS, netlists and Liberty
echo "views_check: structure of $view_dir"
"$PYTHON_EXE" flow/scripts/views_check.py structure --view-dir "$view_dir" --lef "$view_dir/venc.lef" \
    --gds "$view_dir/venc.gds" --netlist "$view_dir/venc.v" --physical-netlist "$view_dir/venc_physical.v" \
    --sdc constraints/venc_func.sdc --shift-sdc constraints/venc_shift.sdc || status=1

# Time a parent of one instance from each view and compare its port slack
# with the block's own timing of the final layout in the view's mode
# In scan shift the resets and test pins are held high, so they have no slack
# in either, and the scan pins are compared with the others.
python3 flow/scripts/views_check.py parent --netlist "$view_dir/venc.v" --out "$check_dir/venc_parent.v" || status=1
for check in func_slow func_fast shift_slow shift_fast; do
    case $check in
        func_slow) view=venc_ss_100C_1v60.lib; label="setup, aged slow corner" ;;
        func_fast) view=venc_ff_n40C_1v95.lib; label="hold, fast corner" ;;
        shift_slow) view=venc_shift_ss_100C_1v60.lib; label="setup in scan shift, aged slow corner" ;;
        shift_fast) view=venc_shift_ff_n40C_1v95.lib; label="hold in scan shift, fast corner" ;;
    esac
    mode=${check%_*}
    corner=${check#*_}
    case $mode in
        func) name=$corner; exempt=rst_n,scan_en,scan_mode,scan_in,scan_out,clk,hclk ;;
        shift) name=shift_$corner; exempt=rst_n,hresetn,scan_en,scan_mode,clk,hclk ;;
    esac
    block=$block_dir/block_$name.tsv
    insertion() {
        awk -F'\t' -v clock="$1" -v field="$2" '$1 == "insertion" && $2 == clock { print $field }' "$block"
    }
    echo "views_check: parent at the $corner corner from $view_dir/$view"
    rm -f "$check_dir/parent_$name.tsv"
    PARENT_CLK_EARLY=$(insertion clk 4) PARENT_CLK_LATE=$(insertion clk 5) \
    PARENT_HCLK_EARLY=$(insertion hclk 4) PARENT_HCLK_LATE=$(insertion hclk 5) \
    SLACK_MODE=$mode SLACK_CORNER=$corner SLACK_VIEW="$view_dir/$view" SLACK_PARENT="$check_dir/venc_parent.v" \
    SLACK_OUT="$check_dir/parent_$name.tsv" \
        sta -no_init -exit flow/scripts/parent_port_slack.tcl > "$check_dir/parent_$name.log" 2>&1
    if ! grep -q "^parent_port_slack: wrote" "$check_dir/parent_$name.log"; then
        echo "views_check: FAIL  the parent of $view at the $corner corner did not finish, see $check_dir/parent_$name.log"
        tail -5 "$check_dir/parent_$name.log"
        status=1
        continue
    fi
    python3 flow/scripts/views_check.py slack --label "$label" --block "$block" \
        --parent "$check_dir/parent_$name.tsv" --exempt "$exempt" || status=1
done

if [ $status -ne 0 ]; then
    echo "views_check: FAIL"
else
    echo "views_check: PASS"
fi
exit $status
