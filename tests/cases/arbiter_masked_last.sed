# Slices without their priority_mask bit go first.
s/ahead\[k\]\[j\] = priority_mask\[j\] || !priority_mask\[k\];/ahead[k][j] = !priority_mask[j] || priority_mask[k];/
s/ahead\[k\]\[j\] = priority_mask\[j\] \&\& !priority_mask\[k\];/ahead[k][j] = !priority_mask[j] \&\& priority_mask[k];/
