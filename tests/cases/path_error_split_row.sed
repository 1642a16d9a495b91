# Break the launch register's clock pin row over two lines, as a path report
# written without -no_line_splits does with a long pin name
s/^\( *[-0-9. ]*[0-9]\) \([\^v]\) \(.*\$_DFFE_PP_\/CLK (.*\)$/\3\n\1 \2/
