715cdb175c407c88d25f3bffd3e93e10e4f5f2e5acbb174ee03e7503d70f1e19  final.def
