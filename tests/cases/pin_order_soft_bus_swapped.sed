/^PINS /,/^END PINS/{
s/^\( *- \)soft_in_data\[5\] /\1soft_in_data_swap /
s/^\( *- \)soft_in_data\[6\] /\1soft_in_data[5] /
s/^\( *- \)soft_in_data_swap /\1soft_in_data[6] /
}
