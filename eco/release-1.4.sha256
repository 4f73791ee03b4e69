72bf9e2199b374f06f1bbdf8e6477893dd29c68bb65cfd859921788cc6c8db80  delaware_tsc.def
bd5aaa50b640f0f9e4023d71e15bc462d521ef8578e784b1595375ae7e259396  delaware_tsc.v
