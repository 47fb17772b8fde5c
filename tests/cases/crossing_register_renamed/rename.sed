s|\\u_ahb/cfg_req_q\$|\\u_ahb/cfg_request_q$|
