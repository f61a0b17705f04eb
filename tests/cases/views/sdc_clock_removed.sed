/^create_clock /d
