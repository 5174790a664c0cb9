2s/^\([^\t]*\)\t/\1_renamed\t/
