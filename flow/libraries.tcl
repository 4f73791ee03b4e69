foreach library $slow_libs {
    read_liberty $library
}
set_thread_count $thread_count
